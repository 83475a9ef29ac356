# Four delay cells under plain names, added by the pads step and kept in the final layout,
# which brings the small bank's hold cells to 15% of its cell area
/^END COMPONENTS/i\
    - _161_ HB4xp67_ASAP7_75t_R + PLACED ( 1080 4050 ) FS ;\
    - _162_ HB4xp67_ASAP7_75t_R + PLACED ( 1512 4050 ) FS ;\
    - _163_ HB4xp67_ASAP7_75t_R + PLACED ( 1944 4050 ) FS ;\
    - _164_ HB4xp67_ASAP7_75t_R + PLACED ( 2376 4050 ) FS ;
