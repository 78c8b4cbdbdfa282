#!/usr/bin/env python3
"""Write a small layout padded by the tile's hold ECO alone, with the ECO's log."""

import argparse
from pathlib import Path

SITE_WIDTH = 54
ROW_HEIGHT = 270
FLOP = ("DFFHQNx1_ASAP7_75t_R", 20)
HOLD_CELL = ("HB1xp67_ASAP7_75t_R", 4)
TAP = ("TAPCELL_ASAP7_75t_R", 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder for eco_hold_heavy.def and eco.log")
    parser.add_argument("--flops", type=int, default=2, help="flops in the layout")
    parser.add_argument("--cells", type=int, default=4, help="ECO hold cells in the layout")
    parser.add_argument("--logged", type=int, help="count that the log reports, by default --cells")
    args = parser.parse_args()
    logged = args.cells if args.logged is None else args.logged

    # Place the flops, the ECO's cells and a tap along one row
    # The ECO's cells are named as its buffer insertion names them, with an odd number after
    # the base name, since every second number goes to a net.
    components = []
    x = 0
    for index in range(args.flops):
        components.append((f"u_flop_{index}", FLOP[0], x))
        x += FLOP[1] * SITE_WIDTH
    for index in range(args.cells):
        components.append((f"eco_hold{2 * index + 1}", HOLD_CELL[0], x))
        x += HOLD_CELL[1] * SITE_WIDTH
    components.append(("TAP_0", TAP[0], x))
    x += TAP[1] * SITE_WIDTH
    sites = x // SITE_WIDTH + 1

    # Write the DEF
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN eco_hold_heavy ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {sites * SITE_WIDTH} {3 * ROW_HEIGHT} ) ;",
        f"ROW ROW_0 asap7sc7p5t 0 {ROW_HEIGHT} N DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;",
        f"COMPONENTS {len(components)} ;",
    ]
    for name, master, position in components:
        status = "FIXED" if name.startswith("TAP") else "PLACED"
        lines.append(f"    - {name} {master} + SOURCE TIMING + {status} ( {position} {ROW_HEIGHT} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    args.folder.mkdir(parents=True, exist_ok=True)
    def_path = args.folder / "eco_hold_heavy.def"
    def_path.write_text("\n".join(lines))

    # Write the ECO's log, with no hold repair in it
    log_path = args.folder / "eco.log"
    log_path.write_text(f"ECO: round 1, {args.cells} endpoints padded\n"
                        f"ECO: round 2, 0 endpoints padded\n"
                        f"ECO: {logged} hold cells inserted\n")
    print(f"eco_hold_heavy: {def_path} with {args.flops} flops and {args.cells} ECO hold cells, "
          f"{log_path} reporting {logged}")


if __name__ == "__main__":
    main()
