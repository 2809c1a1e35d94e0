#!/usr/bin/env python3
# Irwell-OPC hold buffer area check

import re
import sys
from collections import Counter

from check_common import block_arguments, CheckError, area_um2, finish, load_block, say, standard_cells, write_result

KEY = "hold_buffer_area_pct"
LIMIT_PCT = 10.0

# repair_timing names each hold buffer hold<number>
HOLD_NAME = re.compile(r"^hold\d+$")


def main():
    args = block_arguments()

    def body():
        _, block = load_block(args.odb, args.def_path)
        micron = block.getDbUnitsPerMicron()

        # Sum hold buffers against every standard cell
        cells = standard_cells(block)
        if not cells:
            raise CheckError("the block has no standard cells")
        total = 0.0
        hold = 0.0
        masters = Counter()
        for inst in cells:
            area = area_um2(inst, micron)
            total += area
            if HOLD_NAME.match(inst.getName()):
                hold += area
                masters[inst.getMaster().getName()] += 1
        share = 100.0 * hold / total
        say(KEY, f"{sum(masters.values())} hold buffers, {hold:.1f} of {total:.1f} um2 of standard cells")
        for master, count in masters.most_common():
            say(KEY, f"  {count:6d} {master}")
        write_result(args.out, KEY, round(share, 2), LIMIT_PCT, share < LIMIT_PCT,
                     hold_buffers=sum(masters.values()), hold_area_um2=round(hold, 2),
                     cell_area_um2=round(total, 2), masters=dict(masters),
                     convention="instances named hold<N>, over standard-cell area without taps, fillers and decaps")
        return 0 if share < LIMIT_PCT else 1

    return finish(args.out, {KEY: LIMIT_PCT}, body)


if __name__ == "__main__":
    sys.exit(main())
