#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tests/cases/def_cases.py                     Bad DEF inputs of the own checks
# ----------------------------------------------------------------------------
import argparse
import os

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN {design} ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( {width} {height} ) ;
"""

# Square, nearly empty partition: a 100 x 100 um die with a 1.08 um band
# and three cells, so scripts/check_outline.tcl fails on aspect and
# utilization.
OUTLINE_SQUARE = HEADER.format(design="sfl_port", width=100000, height=100000) + """\
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 98650 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_inv INVx1_ASAP7_75t_R + PLACED ( 50004 1080 ) N ;
- u_buf BUFx2_ASAP7_75t_R + PLACED ( 50004 98650 ) FS ;
END COMPONENTS
END DESIGN
"""

# Partition row of the top with 10 um channels except S3 to S4, which is
# 16 um, so scripts/check_channels.tcl fails on u_port6 to u_port2.
SLOT_ORDER = [0, 7, 1, 6, 2, 5, 3, 4]
SLOT_X = [10000, 77240, 144480, 211720, 284960, 352200, 419440, 486680]


def channels_wide():
    lines = [HEADER.format(design="sfl_top", width=553920, height=294830), "COMPONENTS 8 ;\n"]
    for port, x in zip(SLOT_ORDER, SLOT_X):
        lines.append(f"- u_port{port} sfl_port + FIXED ( {x} 6000 ) N ;\n")
    lines.append("END COMPONENTS\nEND DESIGN\n")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the bad DEF cases of the own checks.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "outline_square.def"), "w") as handle:
        handle.write(OUTLINE_SQUARE)
    with open(os.path.join(args.out, "channels_wide.def"), "w") as handle:
        handle.write(channels_wide())


if __name__ == "__main__":
    main()
