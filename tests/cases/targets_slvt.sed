# Every RVT cell of the bank swapped for its SLVT twin.
/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /
