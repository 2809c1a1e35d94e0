#!/usr/bin/env python3
# Irwell-OPC core outline check

import sys

from check_common import block_arguments, area_um2, finish, load_block, say, standard_cells, write_result

UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 5.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.1


def main():
    args = block_arguments()
    keys = ["utilization_pct", "aspect_ratio"]
    utilization_limit = [UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT, UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT]
    aspect_limit = [round(ASPECT - ASPECT_TOLERANCE, 3), round(ASPECT + ASPECT_TOLERANCE, 3)]

    def body():
        _, block = load_block(args.odb, args.def_path)
        micron = block.getDbUnitsPerMicron()

        # Measure the core
        core = block.getCoreArea()
        width = core.dx() / micron
        height = core.dy() / micron
        if width <= 0 or height <= 0:
            raise ValueError(f"empty core {width} x {height} um")
        say(keys[0], f"core {width:.3f} x {height:.3f} um")

        # Sum cells and macros over the core
        cells = sum(area_um2(inst, micron) for inst in standard_cells(block))
        macros = sum(area_um2(inst, micron) for inst in block.getInsts() if inst.getMaster().isBlock())
        utilization = 100.0 * (cells + macros) / (width * height)
        utilization_ok = abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
        say(keys[0], f"standard cells {cells:.1f} um2, macros {macros:.1f} um2, core {width * height:.1f} um2")
        write_result(args.out, keys[0], round(utilization, 2), utilization_limit, utilization_ok,
                     cell_area_um2=round(cells, 2), macro_area_um2=round(macros, 2),
                     core_um=[round(width, 3), round(height, 3)],
                     convention="standard cells and macros over core area, taps, fillers and decaps left out")

        # Compare the aspect ratio
        aspect = width / height
        aspect_ok = abs(aspect - ASPECT) <= ASPECT_TOLERANCE
        write_result(args.out, keys[1], round(aspect, 3), aspect_limit, aspect_ok,
                     core_um=[round(width, 3), round(height, 3)])
        return 0 if utilization_ok and aspect_ok else 1

    return finish(args.out, dict(zip(keys, [utilization_limit, aspect_limit])), body)


if __name__ == "__main__":
    sys.exit(main())
