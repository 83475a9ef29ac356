# One M5 supply stripe moved 0.216 um east
# expect power grid shapes changed
s/STRIPE ( 6000 1080 ) ( 6000 4320 )/STRIPE ( 6216 1080 ) ( 6216 4320 )/
