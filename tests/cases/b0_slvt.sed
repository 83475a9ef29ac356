# Two inverters swapped for SLVT, which takes the small bank from 9 to 11 SLVT cells of 40
# expect SLVT share of cells
/ _13[12]_ /s/INVx2_ASAP7_75t_R/INVx2_ASAP7_75t_SL/
