#!/usr/bin/env python3
import argparse
import os

ROW = 0.270
M4_PITCH = 0.048
M5_PITCH = 0.048
PIN_DEPTH = 0.40
STRAP_WIDTH = 0.504
STRAP_PITCH = 10.8

# Clock-to-output and setup seen at a partition pin, both behind the
# partition's own register and tree
CLOCK_TO_OUTPUT_PS = 120.0
SETUP_PS = 60.0
HOLD_PS = 10.0
INPUT_CAP_FF = 1.0

# PORTS
# (name, direction, width, edge, group); edges are those of orientation R0
TILE_PORTS = [
    ("core_clk", "input", 1, "E", "clock"),
    ("core_rst_n", "input", 1, "E", "control"),
    ("deal_key", "input", 512, "E", "deal"),
    ("deal_valid", "input", 16, "E", "deal"),
    ("deal_first", "input", 8, "E", "deal"),
    ("deal_last", "input", 8, "E", "deal"),
    ("deal_clear", "input", 2, "E", "deal"),
    ("build_valid", "input", 8, "E", "deal"),
    ("build_start", "input", 1, "E", "control"),
    ("cfg_seed0", "input", 64, "E", "control"),
    ("cfg_seed1", "input", 64, "E", "control"),
    ("cfg_epoch_init", "input", 16, "E", "control"),
    ("surv_valid", "output", 2, "E", "surv"),
    ("surv_hit", "output", 2, "E", "surv"),
    ("surv_last", "output", 2, "E", "surv"),
    ("surv_key", "output", 128, "E", "surv"),
    ("stat_busy", "output", 1, "E", "control"),
    ("stat_fail", "output", 1, "E", "control"),
    ("stat_keys", "output", 8, "E", "control"),
    ("scan_en", "input", 1, "E", "control"),
    ("scan_in", "input", 4, "E", "control"),
    ("scan_out", "output", 4, "E", "control"),
]

COMPACTOR_PORTS = [
    ("core_clk", "input", 1, "N", "clock"),
    ("core_rst_n", "input", 1, "N", "control"),
    ("surv_valid", "input", 8, "N", "surv"),
    ("surv_hit", "input", 8, "N", "surv"),
    ("surv_last", "input", 8, "N", "surv"),
    ("surv_key", "input", 512, "N", "surv"),
    ("order_count", "input", 5, "N", "order"),
    ("order_slot", "input", 80, "N", "order"),
    ("credit_stage", "output", 32, "N", "order"),
    ("credit_row", "output", 5, "N", "order"),
    ("credit_rowend", "output", 16, "N", "order"),
    ("out_val_tdata", "output", 512, "E", "result"),
    ("out_val_tkeep", "output", 64, "E", "result"),
    ("out_val_tlast", "output", 1, "E", "result"),
    ("out_val_tvalid", "output", 1, "E", "result"),
    ("out_val_tready", "input", 1, "E", "result"),
    ("out_off_tdata", "output", 512, "E", "result"),
    ("out_off_tkeep", "output", 64, "E", "result"),
    ("out_off_tlast", "output", 1, "E", "result"),
    ("out_off_tvalid", "output", 1, "E", "result"),
    ("out_off_tready", "input", 1, "E", "result"),
    ("stat_survivors", "output", 4, "N", "order"),
    ("scan_en", "input", 1, "N", "control"),
    ("scan_in", "input", 4, "N", "control"),
    ("scan_out", "output", 4, "N", "control"),
]

# EDGE SPANS
# Start and end of each group's stretch of its edge, as fractions of the edge
TILE_SPANS = {"E": [("surv", 0.02, 0.17), ("control", 0.17, 0.30),
                    ("deal", 0.30, 0.96), ("clock", 0.97, 0.98)]}
COMPACTOR_SPANS = {"N": [("order", 0.02, 0.18), ("control", 0.19, 0.24),
                         ("clock", 0.25, 0.26), ("surv", 0.27, 0.98)],
                   "E": [("surv", 0.04, 0.30), ("result", 0.60, 0.99)]}


def bits(ports):
    for name, direction, width, edge, group in ports:
        for index in range(width):
            label = f"{name}[{index}]" if width > 1 else name
            if group == "surv" and edge == "N" and index >= width // 2:
                yield label, direction, "E", "surv"
            else:
                yield label, direction, edge, group


def pin_rects(ports, spans, width, height):
    """Spread each group's pins evenly over its stretch of the edge."""
    rects = {}
    for edge, groups in spans.items():
        length = width if edge in "NS" else height
        for group, start, end in groups:
            members = [b for b in bits(ports) if b[2] == edge and b[3] == group]
            if not members:
                continue
            pitch = M5_PITCH if edge in "NS" else M4_PITCH
            first = start * length
            step = max(pitch, ((end - start) * length) / len(members))
            step = int(step / pitch + 1e-9) * pitch
            if first + step * len(members) > end * length + 1e-6:
                raise SystemExit(f"{group} pins do not fit on edge {edge}")
            for k, (label, direction, _, _) in enumerate(members):
                track = round((first + k * step) / pitch) * pitch + pitch / 4
                if edge == "S":
                    box = ("M5", track - 0.012, 0.0, track + 0.012, PIN_DEPTH)
                elif edge == "N":
                    box = ("M5", track - 0.012, height - PIN_DEPTH, track + 0.012, height)
                elif edge == "E":
                    box = ("M4", width - PIN_DEPTH, track - 0.012, width, track + 0.012)
                else:
                    box = ("M4", 0.0, track - 0.012, PIN_DEPTH, track + 0.012)
                rects[label] = (direction, box)
    return rects


def write_lef(path, name, width, height, ports, spans):
    rects = pin_rects(ports, spans, width, height)
    with open(path, "w") as lef:
        lef.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n")
        lef.write(f"MACRO {name}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n")
        lef.write(f"  SIZE {width:.3f} BY {height:.3f} ;\n  SYMMETRY X Y ;\n")
        for label, (direction, (layer, x0, y0, x1, y1)) in rects.items():
            use = "CLOCK" if label == "core_clk" else "SIGNAL"
            lef.write(f"  PIN {label}\n    DIRECTION {direction.upper()} ;\n    USE {use} ;\n")
            lef.write(f"    PORT\n      LAYER {layer} ;\n")
            lef.write(f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n    END\n  END {label}\n")
        for supply, use, offset in (("VDD", "POWER", 2.0), ("VSS", "GROUND", 2.0 + STRAP_PITCH / 2)):
            lef.write(f"  PIN {supply}\n    DIRECTION INOUT ;\n    USE {use} ;\n")
            x = offset
            while x + STRAP_WIDTH < width - 1.0:
                lef.write(f"    PORT\n      LAYER M5 ;\n        RECT {x:.3f} 1.000 "
                          f"{x + STRAP_WIDTH:.3f} {height - 1.0:.3f} ;\n    END\n")
                x += STRAP_PITCH
            lef.write(f"  END {supply}\n")
        lef.write("  OBS\n")
        for layer in ("M1", "M2", "M3", "M4"):
            lef.write(f"    LAYER {layer} ;\n      RECT {PIN_DEPTH + 0.1:.3f} {PIN_DEPTH + 0.1:.3f} "
                      f"{width - PIN_DEPTH - 0.1:.3f} {height - PIN_DEPTH - 0.1:.3f} ;\n")
        lef.write(f"  END\nEND {name}\n\nEND LIBRARY\n")


def write_liberty(path, name, width, height, ports):
    with open(path, "w") as lib:
        lib.write(f"library ({name}) {{\n")
        lib.write("  delay_model : table_lookup ;\n  time_unit : \"1ps\" ;\n")
        lib.write("  voltage_unit : \"1V\" ;\n  current_unit : \"1mA\" ;\n")
        lib.write("  capacitive_load_unit (1, ff) ;\n  pulling_resistance_unit : \"1kohm\" ;\n")
        lib.write("  leakage_power_unit : \"1nW\" ;\n  nom_voltage : 0.63 ;\n")
        lib.write("  nom_temperature : 100 ;\n  nom_process : 1 ;\n")
        lib.write("  default_max_transition : 320 ;\n  default_fanout_load : 1 ;\n")
        lib.write("  operating_conditions (slow) {\n    process : 1 ;\n    voltage : 0.63 ;\n"
                  "    temperature : 100 ;\n  }\n  default_operating_conditions : slow ;\n")
        widths = sorted({w for _, _, w, _, _ in ports if w > 1})
        for w in widths:
            lib.write(f"  type (bus{w}) {{\n    base_type : array ;\n    data_type : bit ;\n"
                      f"    bit_width : {w} ;\n    bit_from : {w - 1} ;\n    bit_to : 0 ;\n"
                      "    downto : true ;\n  }\n")
        lib.write(f"  cell ({name}) {{\n    area : {width * height:.3f} ;\n"
                  "    dont_touch : true ;\n    dont_use : true ;\n    interface_timing : true ;\n")
        for port, direction, w, _, _ in ports:
            if w > 1:
                lib.write(f"    bus ({port}) {{\n      bus_type : bus{w} ;\n")
            else:
                lib.write(f"    pin ({port}) {{\n")
            lib.write(f"      direction : {direction} ;\n")
            if port == "core_clk":
                lib.write(f"      clock : true ;\n      capacitance : {INPUT_CAP_FF} ;\n    }}\n")
                continue
            if direction == "input":
                lib.write(f"      capacitance : {INPUT_CAP_FF} ;\n")
                for kind, value in (("setup_rising", SETUP_PS), ("hold_rising", HOLD_PS)):
                    lib.write(f"      timing () {{\n        related_pin : \"core_clk\" ;\n"
                              f"        timing_type : {kind} ;\n"
                              f"        rise_constraint (scalar) {{ values (\"{value}\") ; }}\n"
                              f"        fall_constraint (scalar) {{ values (\"{value}\") ; }}\n"
                              "      }\n")
            else:
                lib.write("      max_capacitance : 60 ;\n")
                lib.write("      timing () {\n        related_pin : \"core_clk\" ;\n"
                          "        timing_type : rising_edge ;\n"
                          f"        cell_rise (scalar) {{ values (\"{CLOCK_TO_OUTPUT_PS}\") ; }}\n"
                          f"        cell_fall (scalar) {{ values (\"{CLOCK_TO_OUTPUT_PS}\") ; }}\n"
                          "        rise_transition (scalar) { values (\"25\") ; }\n"
                          "        fall_transition (scalar) { values (\"25\") ; }\n      }\n")
            lib.write("    }\n")
        lib.write("  }\n}\n")


def die_size(config):
    with open(config) as settings:
        for line in settings:
            words = line.split()
            if len(words) == 7 and words[:3] == ["export", "DIE_AREA", "="]:
                x0, y0, x1, y1 = map(float, words[3:])
                return x1 - x0, y1 - y0
    raise SystemExit(f"{config}: no DIE_AREA")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="folder of the partitions' flow settings")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    tile = die_size(os.path.join(args.flow, "probe_tile", "config.mk"))
    compactor = die_size(os.path.join(args.flow, "compactor", "config.mk"))

    for name, size, ports, spans in (("probe_tile", tile, TILE_PORTS, TILE_SPANS),
                                     ("compactor", compactor, COMPACTOR_PORTS, COMPACTOR_SPANS)):
        write_lef(os.path.join(args.out, f"{name}.lef"), name, *size, ports, spans)
        write_liberty(os.path.join(args.out, f"{name}.lib"), name, *size, ports)


if __name__ == "__main__":
    main()
