# Three of the small bank's 40 cells sized up, over the 5% that B0 may add or resize
# expect cells added or resized
/ _12[1-3]_ /s/BUFx2_ASAP7_75t_R/BUFx4f_ASAP7_75t_R/
