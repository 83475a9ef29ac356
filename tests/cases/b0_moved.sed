# One inverter moved twenty sites (1.08 um) east
# expect largest move of a kept cell
/ _131_ /s/( 1080 2160 )/( 2160 2160 )/
