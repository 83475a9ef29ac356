# Two large delay cells added by the ECO, within the 5% of cells but bringing hold cells to 11%
# of the cell area
# expect hold cells, share of area
/^END COMPONENTS/i\
    - hold5 HB4xp67_ASAP7_75t_R + PLACED ( 1080 4050 ) FS ;\
    - hold6 HB4xp67_ASAP7_75t_R + PLACED ( 1512 4050 ) FS ;
