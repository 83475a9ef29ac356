"""Writes the small layout on which the straight-track script is tested.

Generated files (written next to this script): straight_bands.lef, straight_bands.def and
straight_bands_slews.txt, plus the bad layout straight_bands_special.def. Run it again after
changing it: python3 tests/cases/straight_bands_gen.py

The block is 20 x 10 um with its M6 free between y = 2 and 8 um. One instance of it sits at
x = 10 um. The nets cross it on M6 from x = 5 to 35 um with one M7 jog at x = 20 um:
- n_straight stays on one track;
- n_swap_a and n_swap_b swap tracks, which is a cycle of waits near a cut line;
- n_one moves by a single track, which needs a step;
- n_hot is straight between n_left and n_right on the next tracks and has a slew of 95 ps,
  so it should get both neighbour tracks free;
- clk_pass is a clock net straight across the band, which must stay as it is.
The bad layout adds a special M6 wire in the band, on which the band must be left as it is.
"""

import os

HERE = os.path.dirname(os.path.abspath(__file__))


def track(k):
    return 16 + 64 * k


NETS = [
    ("n_straight", track(50), track(50), "SIGNAL"),
    ("n_swap_a", track(54), track(58), "SIGNAL"),
    ("n_swap_b", track(58), track(54), "SIGNAL"),
    ("n_one", track(62), track(63), "SIGNAL"),
    ("n_left", track(69), track(69), "SIGNAL"),
    ("n_hot", track(70), track(70), "SIGNAL"),
    ("n_right", track(71), track(71), "SIGNAL"),
    ("clk_pass", track(80), track(80), "CLOCK"),
]
SLEWS = {"n_straight": 60.0, "n_swap_a": 60.0, "n_swap_b": 60.0, "n_one": 60.0,
         "n_left": 45.0, "n_hot": 95.0, "n_right": 45.0}

LEF = """VERSION 5.8 ;
MACRO straight_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
  OBS
    LAYER M6 ;
      RECT 0 0 20 2 ;
      RECT 0 8 20 10 ;
  END
END straight_block
END LIBRARY
"""


def write_def(path, special):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN case ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 10000 ) ;",
             "COMPONENTS 1 ;", "    - u_b0 straight_block + FIXED ( 10000 0 ) N ;", "END COMPONENTS"]
    if special:
        lines += ["SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER",
                  "      + ROUTED M6 96 + SHAPE STRIPE ( 12000 6016 ) ( 28000 6016 ) ;", "END SPECIALNETS"]
    lines.append("NETS %d ;" % len(NETS))
    for name, west, east, use in NETS:
        lines.append("    - %s + USE %s" % (name, use))
        if west == east:
            lines.append("      + ROUTED M6 ( 5000 %d ) ( 35000 * ) ;" % west)
        else:
            lines.append("      + ROUTED M6 ( 5000 %d ) ( 20000 * )" % west)
            lines.append("      NEW M6 ( 20000 %d ) ( 35000 * )" % east)
            lines.append("      NEW M7 ( 20000 %d ) ( * %d )" % (west, east))
            lines.append("      NEW M6 ( 20000 %d ) VIA67" % west)
            lines.append("      NEW M6 ( 20000 %d ) VIA67 ;" % east)
    lines += ["END NETS", "END DESIGN", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    with open(os.path.join(HERE, "straight_bands.lef"), "w") as out:
        out.write(LEF)
    write_def(os.path.join(HERE, "straight_bands.def"), False)
    write_def(os.path.join(HERE, "straight_bands_special.def"), True)
    with open(os.path.join(HERE, "straight_bands_slews.txt"), "w") as out:
        for name, slew in SLEWS.items():
            out.write("%s %.1f\n" % (name, slew))


if __name__ == "__main__":
    main()
