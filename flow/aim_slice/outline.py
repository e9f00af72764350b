#!/usr/bin/env python3
import argparse

STRIP = 12.0     # west strip for ingest, dealer and register bank
CHANNEL = 12.0   # between the compactor and its neighbours, and between the lower tiles
EDGE = 6.0       # from a partition to the die edge
TILE_GAP = 12.0  # between the upper tiles, less where the notch leaves no room
CORE_MARGIN = 1.08


def lef_size(lefs, name):
    for lef in lefs:
        macro = None
        with open(lef) as view:
            for line in view:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro == name and words[:1] == ["SIZE"]:
                    return float(words[1]), float(words[3])
    raise SystemExit(f"no abstract of {name} among {' '.join(lefs)}")


def outline(tile, compactor):
    tile_width, tile_height = tile
    compactor_width, compactor_height = compactor

    # COMPACTOR AND LOWER TILES
    # The lower tiles sit east of the compactor across one channel, and the
    # notch's vertical edge lines up with u_tile2's west edge.
    lower_x = STRIP + compactor_width + CHANNEL
    notch_x = lower_x
    notch_y = EDGE + tile_height + EDGE
    width = lower_x + 2 * tile_width + CHANNEL + EDGE

    # UPPER TILES
    # Above the compactor across one channel, u_tile1 ending at least EDGE
    # short of the notch
    upper_y = EDGE + compactor_height + CHANNEL
    height = upper_y + tile_height + EDGE
    gap = min(TILE_GAP, notch_x - EDGE - STRIP - 2 * tile_width)
    if gap < 2 * CORE_MARGIN:
        raise SystemExit(f"the upper tiles do not fit beside the notch (gap {gap:.2f} um)")

    slots = [("u_compactor", STRIP, EDGE),
             ("u_tile0", STRIP, upper_y),
             ("u_tile1", STRIP + tile_width + gap, upper_y),
             ("u_tile2", lower_x, EDGE),
             ("u_tile3", lower_x + tile_width + CHANNEL, EDGE)]
    die = [0, 0, width, 0, width, notch_y, notch_x, notch_y, notch_x, height, 0, height]
    m = CORE_MARGIN
    core = [m, m, width - m, m, width - m, notch_y - m, notch_x - m, notch_y - m,
            notch_x - m, height - m, m, height - m]
    return die, core, slots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lefs", required=True, help="the partitions' abstracts")
    parser.add_argument("what", choices=["die", "core", "slots"])
    args = parser.parse_args()

    lefs = args.lefs.split()
    tile = lef_size(lefs, "probe_tile")
    compactor = lef_size(lefs, "compactor")
    die, core, slots = outline(tile, compactor)
    if args.what == "die":
        print(" ".join(f"{value:g}" for value in die))
    elif args.what == "core":
        print(" ".join(f"{value:g}" for value in core))
    else:
        print(" ".join(f"{name} {x:g} {y:g}" for name, x, y in slots))


if __name__ == "__main__":
    main()
