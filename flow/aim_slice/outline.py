#!/usr/bin/env python3
import argparse
import math

STRIP = 48.0            # west strip for ingest, dealer, command and register bank
CHANNEL = 12.0          # every gap between two partitions, and u_tile1 to the notch
EDGE = 5.0              # from a tile to the die edges it faces
RESULT_CLEARANCE = 1.0  # from the notch corner up to the compactor's lowest result pin
M4_PITCH = 0.048
CORE_MARGIN = 1.08
HALO = 1.08

# Top-level logic kept together: the ingest, dealer, command and register
# bank over the middle 60% of the compactor's and the upper tiles' heights
DEALER_REACH = 0.6


def lef_macro(lefs, name):
    """Size of a macro and the lowest result pin on its east edge."""
    for lef in lefs:
        macro = None
        size = None
        pin = None
        lowest = None
        with open(lef) as view:
            for line in view:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro != name:
                    continue
                elif words[:1] == ["SIZE"]:
                    size = float(words[1]), float(words[3])
                elif words[:1] == ["PIN"]:
                    pin = words[1]
                elif words[:1] == ["RECT"] and pin and pin.startswith("out_"):
                    y = float(words[2])
                    lowest = y if lowest is None else min(lowest, y)
                elif words[:1] == ["END"] and words[1:2] == [name]:
                    return size, lowest
    raise SystemExit(f"no abstract of {name} among {' '.join(lefs)}")


def outline(tile, compactor, result_pin_y):
    tile_width, tile_height = tile
    compactor_width, compactor_height = compactor

    # LOWER TILES AND NOTCH
    # The lower tiles sit east of the compactor across one channel, and the
    # notch's vertical edge lines up with u_tile2's west edge. The strip
    # below the notch keeps a full channel, as at RTL freeze, which holds
    # the outline.
    lower_x = STRIP + compactor_width + CHANNEL
    notch_x = lower_x
    notch_y = EDGE + tile_height + CHANNEL
    width = lower_x + 2 * tile_width + CHANNEL + EDGE

    # COMPACTOR
    # Raised until its lowest result pin stands just above the notch corner,
    # so that every stepping-B result crosses the channel to the notch's
    # vertical edge on its own M4 track. A whole number of M4 tracks keeps
    # its pins on the top's tracks, and the south gap stays a channel at most.
    lift = max(notch_y + RESULT_CLEARANCE - result_pin_y, EDGE)
    compactor_y = min(math.ceil(lift / M4_PITCH - 1e-6), math.floor(CHANNEL / M4_PITCH + 1e-6)) * M4_PITCH

    # UPPER TILES
    # Above the compactor across one channel. u_tile1 stands one channel
    # short of the notch, and u_tile0 one channel west of it. The west
    # strip widens by what is left.
    upper_y = compactor_y + compactor_height + CHANNEL
    height = upper_y + tile_height + EDGE
    upper_x = notch_x - CHANNEL - 2 * tile_width - CHANNEL
    if upper_x < STRIP:
        raise SystemExit(f"the upper tiles do not fit beside the notch ({STRIP - upper_x:.2f} um short)")

    slots = [("u_compactor", STRIP, compactor_y),
             ("u_tile0", upper_x, upper_y),
             ("u_tile1", upper_x + tile_width + CHANNEL, upper_y),
             ("u_tile2", lower_x, EDGE),
             ("u_tile3", lower_x + tile_width + CHANNEL, EDGE)]
    die = [0, 0, width, 0, width, notch_y, notch_x, notch_y, notch_x, height, 0, height]
    m = CORE_MARGIN
    core = [m, m, width - m, m, width - m, notch_y - m, notch_x - m, notch_y - m,
            notch_x - m, height - m, m, height - m]

    channel_y = compactor_y + compactor_height

    # LOGIC REGIONS
    # Rows only, so each region keeps clear of the core margin and the halos.
    # Each repeater copy stands in the channel between the two tiles that it
    # serves, which face it with their pins.
    dealer = ("dealer", m, compactor_y + compactor_height * (1 - DEALER_REACH),
              STRIP - HALO, upper_y + tile_height * DEALER_REACH)
    upper_between = upper_x + tile_width
    repeater = ("repeater", upper_between + HALO, upper_y,
                upper_between + CHANNEL - HALO, upper_y + tile_height)
    lower_between = lower_x + tile_width
    repeater_south = ("repeater_south", lower_between + HALO, EDGE,
                      lower_between + CHANNEL - HALO, EDGE + tile_height)
    # CHANNEL KEEP-OUTS
    # The repair's buffers on the dealt data and the results are legalized
    # into the nearest rows, which were the channel above the compactor
    # under the upper tiles and the channel beside the compactor's pins, so
    # the wires crowded into the mouths of the repeater channels. Both stay
    # free of cells until the clock tree.
    keepouts = [("upper_channel", STRIP + HALO, channel_y, lower_x, upper_y),
                ("east_channel", STRIP + compactor_width, EDGE + tile_height - 20.0, lower_x, channel_y)]
    return die, core, slots, [dealer, repeater, repeater_south], keepouts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lefs", required=True, help="the partitions' abstracts")
    parser.add_argument("what", choices=["die", "core", "slots", "regions", "keepouts"])
    args = parser.parse_args()

    lefs = args.lefs.split()
    tile, _ = lef_macro(lefs, "probe_tile")
    compactor, result_pin_y = lef_macro(lefs, "compactor")
    die, core, slots, regions, keepouts = outline(tile, compactor, result_pin_y)
    if args.what == "die":
        print(" ".join(f"{value:.3f}" for value in die))
    elif args.what == "core":
        print(" ".join(f"{value:.3f}" for value in core))
    elif args.what == "slots":
        print(" ".join(f"{name} {x:.3f} {y:.3f}" for name, x, y in slots))
    else:
        boxes = regions if args.what == "regions" else keepouts
        print(" ".join(f"{name} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}" for name, x0, y0, x1, y1 in boxes))


if __name__ == "__main__":
    main()
