#!/usr/bin/env python3
# Irwell-OPC SLVT share check

import sys

from check_common import block_arguments, CheckError, finish, load_block, say, standard_cells, write_result

KEY = "slvt_share_pct"
LIMIT_PCT = 35.0


def main():
    args = block_arguments()

    def body():
        _, block = load_block(args.odb, args.def_path)

        # Count cells by flavour
        counts = {"L": 0, "SL": 0, "other": 0}
        for inst in standard_cells(block):
            name = inst.getMaster().getName()
            flavour = name.rsplit("_", 1)[-1] if "_ASAP7_75t_" in name else "other"
            counts[flavour if flavour in counts else "other"] += 1
        total = sum(counts.values())
        if total == 0:
            raise CheckError("the block has no standard cells")
        share = 100.0 * counts["SL"] / total
        say(KEY, "counting standard cells, with taps, fillers and decaps left out")
        say(KEY, f"{counts['SL']} SLVT, {counts['L']} LVT and {counts['other']} other of {total} standard cells")
        write_result(args.out, KEY, round(share, 2), LIMIT_PCT, share <= LIMIT_PCT, slvt=counts["SL"],
                     lvt=counts["L"], other=counts["other"], cells=total,
                     convention="share by count of standard cells, taps, fillers and decaps left out")
        return 0 if share <= LIMIT_PCT else 1

    return finish(args.out, {KEY: LIMIT_PCT}, body)


if __name__ == "__main__":
    sys.exit(main())
