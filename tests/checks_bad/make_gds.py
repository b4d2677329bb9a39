#!/usr/bin/env python3

import argparse

import klayout.db as db

# GDS numbers of the ASAP7 layer map: metal n is n0/0, its pins n0/251, and cut n is n5/0.
METAL = {1: 19, 2: 20, 3: 30, 4: 40, 5: 50, 6: 60, 7: 70, 8: 80, 9: 90}
CUT_7 = 75


def main():
    parser = argparse.ArgumentParser(description="Write a small layout with straps on M6 and M7, and with --bad an M8 strap.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bsc")
    top.shapes(layout.layer(METAL[6], 0)).insert(db.Box(0, 1000, 20000, 1288))
    top.shapes(layout.layer(METAL[7], 0)).insert(db.Box(1000, 0, 1544, 20000))
    top.shapes(layout.layer(METAL[7], 251)).insert(db.Box(1000, 19000, 1544, 20000))
    if args.bad:
        top.shapes(layout.layer(CUT_7, 0)).insert(db.Box(1200, 1000, 1344, 1144))
        top.shapes(layout.layer(METAL[8], 0)).insert(db.Box(0, 1000, 20000, 1400))
        top.shapes(layout.layer(METAL[8], 251)).insert(db.Text("VDD", db.Trans(db.Point(500, 1200))))
    layout.write(args.out)


if __name__ == "__main__":
    main()
