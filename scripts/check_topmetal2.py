# ============================================================================
# check_topmetal2.py  TopMetal2 shapes and wide-line spacing in a GDS
# ============================================================================

"""Counts TopMetal2 shapes in the top cell of a GDS, and measures the kit's
wide-line spacing rule on them: 5 um between lines where one is wider than
5 um and they run side by side for more than 50 um. The block may draw
nothing on TopMetal2, so any shape fails; the spacing is measured anyway so
that a report says what is wrong."""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--allow-shapes", action="store_true",
                        help="judge the spacing only, for a layout that may use TopMetal2")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        print(f"topmetal2: FAIL cannot read {args.gds}: {error}")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"topmetal2: FAIL {len(tops)} top cells in {args.gds}")
        return 1
    top = tops[0]

    layer = layout.find_layer(*TOPMETAL2)
    region = db.Region()
    if layer is not None:
        region = db.Region(top.begin_shapes_rec(layer)).merged()
    shapes = region.count()

    # Parts of lines wider than the limit survive an opening by half of it
    dbu = layout.dbu
    half = int(round(WIDE_UM / 2 / dbu))
    wide = region.sized(-half).sized(half) & region
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu))
    pairs = wide.separation_check(region - wide, space, False, db.Metrics.Projection,
                                  None, run)
    pairs += wide.space_check(space, False, db.Metrics.Projection, None, run)

    print(f"topmetal2: {shapes} shapes in {top.name}, {wide.count()} wide, "
          f"{pairs.count()} spacing violations")
    for pair in list(pairs.each())[:10]:
        print(f"  under {SPACE_UM} um over more than {RUN_UM} um: {pair.bbox()}")

    failed = pairs.count() > 0 or (shapes > 0 and not args.allow_shapes)
    print(f"topmetal2: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
