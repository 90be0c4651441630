#!/usr/bin/env python3
"""Resistance that holds each control input of a lane at its top: the top's driver plus the wire to the lane's pin."""
import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_control_noise as noise  # noqa: E402


def path_resistance(detail, start, end):
    """Wire resistance from one node of a net to another, and how it was found.

    On a tree it is the path's own resistance. Where the wiring closes a loop, the sum of every
    resistor of the net is taken, which no path between two of its nodes can exceed.
    """
    distance, reason = noise.wire_tree(detail, start)
    if distance is not None:
        if end not in distance:
            raise noise.InputError(f"node {end} is not wired to {start}")
        return distance[end], "tree"
    if reason == "resistor loop":
        return sum(ohms for _, _, ohms in detail["res"]), "loop, every resistor"
    raise noise.InputError(f"no wire from {start}: {reason}")


def node_of(detail, owner, pin):
    nodes = [node for node, name, port, _ in detail["conn"] if name == owner and port == pin]
    if len(nodes) != 1:
        raise noise.InputError(f"{len(nodes)} nodes for {owner or 'port'} {pin}")
    return nodes[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF of the top")
    parser.add_argument("--spef", type=Path, action="append", required=True,
                        help="extracted parasitics of the top; with several, each pin takes the worst")
    parser.add_argument("--liberty", type=Path, action="append", required=True,
                        help="slow Liberty of the cells, macros and the lane, once a file")
    parser.add_argument("--port-driver", metavar="CELL/PIN", required=True,
                        help="the driving cell that the constraints give the top's input ports")
    parser.add_argument("--lane", required=True, help="the lane's cell name at the top")
    parser.add_argument("--out", type=Path, required=True, help="TSV of lane port and holding resistance")
    args = parser.parse_args()

    try:
        for path in [args.def_file] + args.spef + args.liberty:
            if not path.is_file():
                raise noise.InputError(f"no file {path}")
        cells = noise.read_cells(args.liberty)
        design = noise.read_def(args.def_file)
        driver_of, loads_of, net_at = noise.connect(design, cells)
        classes = noise.classify(design, cells, driver_of, loads_of, net_at)
        master, _, port_pin = args.port_driver.partition("/")
        if master not in cells or not port_pin:
            raise noise.InputError(f"no port driver {args.port_driver} in the Liberty files")
        lane = cells.get(args.lane)
        if lane is None or not any(pin in noise.CONTROL_PINS for pin in lane["direction"]):
            raise noise.InputError(f"no Liberty cell {args.lane} with a block's reset or test pins")
        components = design["components"]
        lanes = sorted(name for name, cell in components.items() if cell == args.lane)
        if not lanes:
            raise noise.InputError(f"no instance of {args.lane} in {args.def_file}")

        # Lane inputs on the top's control nets
        pins = [(name, instance, pin) for name in classes for instance, pin in loads_of.get(name, [])
                if instance in lanes and lane["direction"].get(pin) == "input"]
        if not pins:
            raise noise.InputError(f"no control net of the top reaches an input of {args.lane}")
        spefs = [noise.read_spef(path, {name for name, _, _ in pins}) for path in args.spef]

        rows = {}
        for name, instance, pin in pins:
            driver, driver_pin = driver_of.get(name, (None, None))
            if driver is None:
                raise noise.InputError(f"{name} into {instance}/{pin} has no driver")
            pin_cap = sum(cells[components[load]]["cap"].get(load_pin, 0.0)
                          for load, load_pin in design["nets"][name]["pins"] if load != "PIN")
            for spef in spefs:
                if name not in spef["nets"]:
                    raise noise.InputError(f"{name} is not in {spef['path']}")
                load = spef["nets"][name]["total"] + pin_cap
                if driver == "PIN":
                    held_by = f"port {driver_pin} ({args.port_driver})"
                    hold = noise.hold_resistance(cells[master], port_pin, load)
                    start = node_of(spef["detail"][name], "", driver_pin)
                else:
                    held_by = f"{driver} ({components[driver]})"
                    hold = noise.hold_resistance(cells[components[driver]], driver_pin, load)
                    start = node_of(spef["detail"][name], driver, driver_pin)
                if hold is None:
                    raise noise.InputError(f"{held_by}, the driver of {name}, has no delay table")
                wire, how = path_resistance(spef["detail"][name], start, node_of(spef["detail"][name], instance, pin))
                row = (hold + wire, pin, hold, wire, how, name, instance, held_by, spef["path"].name)
                if pin not in rows or row[0] > rows[pin][0]:
                    rows[pin] = row
    except (noise.InputError, OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"port hold: ERROR {error}")
        return 1

    header = ("port", "hold_ohm", "driver_ohm", "wire_ohm", "wire", "net", "lane", "driver", "spef")
    lines = ["\t".join(header)]
    for total, pin, hold, wire, how, name, instance, held_by, spef in sorted(rows.values(), key=lambda row: row[1]):
        lines.append(f"{pin}\t{total:.0f}\t{hold:.0f}\t{wire:.0f}\t{how}\t{name}\t{instance}\t{held_by}\t{spef}")
    args.out.write_text("\n".join(lines) + "\n")

    print(f"port hold: {design['name']}, {len(lanes)} instances of {args.lane}, {len(rows)} control inputs, "
          "worst over the instances and extractions")
    width = max(len(pin) for pin in rows)
    print(f"{'port':<{width}}  {'hold_ohm':>8} {'driver_ohm':>10} {'wire_ohm':>8}  {'lane':<10} {'net':<12} driver")
    for total, pin, hold, wire, how, name, instance, held_by, _ in sorted(rows.values(), key=lambda row: row[1]):
        note = "" if how == "tree" else f", {how}"
        print(f"{pin:<{width}}  {total:>8.0f} {hold:>10.0f} {wire:>8.0f}  {instance:<10} {name:<12} {held_by}{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
