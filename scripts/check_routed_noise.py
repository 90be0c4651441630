#!/usr/bin/env python3
"""Crosstalk on the reset, set, enable and test-control nets of a routed level, judged on its own extraction."""
import argparse
import io
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_control_noise as noise  # noqa: E402

HELD_CELL = "top hold"
HELD_PIN = "X"


class HeldPort:
    """Aggressor edges as the level's own, with a port driver whose delay slope is the port's holding resistance."""

    def __init__(self, aggressors):
        self.port_driver = (HELD_CELL, HELD_PIN)
        self.edge = aggressors.edge


def held_cell(ohms):
    """A cell of one arc whose delay rises by exactly this resistance, in ps per fF, at every load."""
    return {"delays": {HELD_PIN: [([0.0, 1.0], [0.0, ohms * 1e-3])]}, "edges": {}, "direction": {HELD_PIN: "output"},
            "cap": {}, "roles": {}, "input": None, "repeater": None}


def read_port_hold(path, design):
    holds = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["port", "hold_ohm"]:
        raise noise.InputError(f"{path}: no header 'port<TAB>hold_ohm'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            ohms = float(fields[1])
        except (IndexError, ValueError):
            raise noise.InputError(f"{path}:{number}: cannot read '{line}'") from None
        port = design["ports"].get(fields[0])
        if port is None or port["direction"] != "INPUT":
            raise noise.InputError(f"{path}:{number}: {fields[0]} is no input port of {design['name']}")
        if ohms <= 0 or fields[0] in holds:
            raise noise.InputError(f"{path}:{number}: {fields[0]} held by {ohms} ohm, or twice")
        holds[fields[0]] = ohms
    if not holds:
        raise noise.InputError(f"{path}: no port")
    return holds


def read_repaired(path):
    return {noise.plain(line.strip()) for line in path.read_text().splitlines() if line.strip()}


def with_placed(text, rows, placed):
    """The module's table with the router's placement figure ahead of the figure column."""
    lines = text.splitlines()
    out = []
    for index, line in enumerate(lines):
        head, figure, verdict = line.rsplit(None, 2)
        if index == 0:
            value = "placed"
        else:
            value = f"{placed[rows[index - 1]['net']]:.2f}" if rows[index - 1]["net"] in placed else "-"
        out.append(f"{head} {value:>6} {figure:>6}  {verdict}")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF of the level")
    parser.add_argument("--spef", type=Path, action="append", required=True,
                        help="extracted parasitics of the same layout; with several, each net takes the worst")
    parser.add_argument("--liberty", type=Path, action="append", required=True,
                        help="slow Liberty of the cells, macros and blocks, once a file")
    parser.add_argument("--fast-liberty", type=Path, action="append", required=True,
                        help="fast Liberty of the same, for the aggressors' edges, once a file")
    parser.add_argument("--port-driver", metavar="CELL/PIN",
                        help="the driving cell that the constraints give every input port, such as sg13g2_buf_4/X")
    parser.add_argument("--port-hold", type=Path,
                        help="holding resistance of input ports at the top (scripts/lane_port_hold.py); "
                             "other ports keep --port-driver")
    parser.add_argument("--router", type=Path, required=True,
                        help="the router's named nets from the routed extraction, which are listed as routed")
    parser.add_argument("--router-placed", type=Path, required=True,
                        help="the router's named nets from placement parasitics, which are listed")
    parser.add_argument("--router-repaired", type=Path,
                        help="nets that the router's repair changed before it judged the routed extraction")
    parser.add_argument("--bound", type=float, required=True, help="largest share of the supply that a net may move")
    parser.add_argument("--tsv", type=Path, help="also write the table here")
    parser.add_argument("--rows", type=int, help="print only this many rows of the table")
    parser.add_argument("--record-only", action="store_true",
                        help="list the nets over the bound without failing on them")
    args = parser.parse_args()

    try:
        inputs = [args.def_file, args.router, args.router_placed] + args.spef + args.liberty + args.fast_liberty
        for path in inputs + [path for path in (args.port_hold, args.router_repaired) if path]:
            if not path.is_file():
                raise noise.InputError(f"no file {path}")
        cells = noise.read_cells(args.liberty)
        fast_cells = noise.read_cells(args.fast_liberty)
        design = noise.read_def(args.def_file)
        router, summary = noise.read_router(args.router)
        placed, placed_summary = noise.read_router(args.router_placed)
        repaired = read_repaired(args.router_repaired) if args.router_repaired else None
        driver_of, loads_of, net_at = noise.connect(design, cells)
        classes = noise.classify(design, cells, driver_of, loads_of, net_at)
        spefs = [noise.read_spef(path, classes) for path in args.spef]
        port_driver = None
        if args.port_driver:
            master, _, pin = args.port_driver.partition("/")
            if master not in cells or master not in fast_cells or not pin:
                raise noise.InputError(f"no port driver {args.port_driver} in the Liberty files")
            port_driver = (master, pin)
        holds = read_port_hold(args.port_hold, design) if args.port_hold else {}
        aggressors = noise.Aggressors(design, cells, fast_cells, driver_of, port_driver)
        strays = sorted(name for name in router if name not in classes)
        placed_strays = sorted(name for name in placed if name not in classes)

        # Port nets held through the top, one at a time with their own holding resistance
        held = {name: driver_of[name][1] for name in classes
                if driver_of.get(name, (None,))[0] == "PIN" and driver_of[name][1] in holds}
        rows, missing = noise.figures(design, cells, spefs, {}, driver_of, loads_of,
                                      {name: roles for name, roles in classes.items() if name not in held}, aggressors)
        for name, port in held.items():
            own_cells = dict(cells)
            own_cells[HELD_CELL] = held_cell(holds[port])
            own_rows, own_missing = noise.figures(design, own_cells, spefs, {}, driver_of, loads_of,
                                                  {name: classes[name]}, HeldPort(aggressors))
            for row in own_rows:
                row["driver"] = f"port {port}, top"
            rows += own_rows
            missing += own_missing
        # The router's estimates are listed beside the extraction, which alone judges
        for row in rows:
            row["router"] = router.get(row["net"])
        rows.sort(key=lambda row: (-row["figure"], row["net"]))
        missing.sort()
    except (noise.InputError, OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"control noise: ERROR {error}")
        return 1

    level = design["name"]
    print(f"control noise: {level}, {len(rows)} control nets, bound {args.bound:.2f} of the supply")
    print("Charge is coupling over total capacitance, as if nothing held the net. Driven is Devgan's bound for the")
    print("RC tree held by its driver, the sum of R times Cc over the aggressor's full-ramp edge, with R the slow")
    print("driver's hold_ohm plus the wire up to the capacitor. The smaller of the two is a net's figure, and only")
    print("it is judged. The router's estimates from the routed extraction (router) and from placement parasitics")
    print("(placed) are listed beside it. An input port held through the top (driver 'port NAME, top') takes")
    print("the top's driver and wire as hold_ohm, every other port the constraints' driving cell. Aggressors driven")
    print("by nothing, or by a cell or block without a fast transition table, take the fastest edge of the fast")
    print(f"Liberty at its smallest load, {aggressors.fastest:.1f} ps ({aggressors.fastest_pin}).")
    print()
    shown = rows[:args.rows] if args.rows else rows
    table = io.StringIO()
    noise.write_table(shown, args.bound, table)
    sys.stdout.write(with_placed(table.getvalue(), shown, placed))
    if len(shown) < len(rows):
        print(f"... {len(rows) - len(shown)} more rows")
    print()
    if args.tsv:
        noise.write_tsv(rows, args.bound, args.tsv)
        lines = args.tsv.read_text().splitlines()
        column = lines[0].split("\t").index("router") + 1
        out = []
        for index, line in enumerate(lines):
            fields = line.split("\t")
            name = rows[index - 1]["net"] if index else None
            fields.insert(column, "placed" if index == 0 else f"{placed[name]:.2f}" if name in placed else "-")
            out.append("\t".join(fields))
        args.tsv.write_text("\n".join(out) + "\n")

    counts = defaultdict(int)
    for row in rows:
        for role in row["class"].split(","):
            counts[role] += 1
    print("control noise: nets by class: " + ", ".join(f"{role} {count}" for role, count in sorted(counts.items())))
    print("control noise: nets above " + ", ".join(
        f"{threshold:.2f}: {sum(row['figure'] > threshold for row in rows)}" for threshold in noise.THRESHOLDS))
    alone = defaultdict(int)
    for row in rows:
        if row["alone"]:
            alone[row["alone"]] += 1
    print(f"control noise: {sum(alone.values())} nets take the charge figure alone"
          + "".join(f", {reason} {count}" for reason, count in sorted(alone.items())))
    print(f"control noise: {sum(len(keys) for keys in aggressors.defaulted.values())} aggressor nets take the fastest "
          "edge" + "".join(f", {reason} {len(keys)}" for reason, keys in sorted(aggressors.defaulted.items())))
    if holds:
        ports = [driver_of[name][1] for name in classes if driver_of.get(name, (None,))[0] == "PIN"]
        print("control noise: ports held through the top: "
              + (", ".join(f"{port} {holds[port]:.0f} ohm" for port in sorted(held.values())) or "none")
              + "; by the port driver: " + (", ".join(sorted(port for port in ports if port not in holds)) or "none"))
    for name, figures, counts in (("routed", router, summary), ("placed", placed, placed_summary)):
        named = ", ".join(f"{net} {figure:.2f}" for net, figure in figures.items()) or "none"
        print(f"control noise: router {name} found {counts['found']}, could flip {counts['flip']}, named {named}")
    if repaired is not None:
        changed = sorted(name for name in classes if name in repaired)
        print(f"control noise: the router's repair changed {len(changed)} of {len(rows)} control nets before its "
              "routed estimate, which for them is of the repaired netlist")

    failed = False
    for name in strays:
        print(f"FAIL: the router names {name}, which is not a control net of {args.def_file}")
        failed = True
    for name in placed_strays:
        print(f"FAIL: the router's placement estimate names {name}, which is not a control net of {args.def_file}")
        failed = True
    for name, path in missing:
        print(f"FAIL: control net {name} is not in {path}")
        failed = True
    over = [row for row in rows if row["figure"] > args.bound]
    for row in over:
        if row["driven"] is None:
            source = "coupling, charge alone"
        else:
            source = f"coupling, charge {row['charge']:.3f} and driven {row['driven']:.3f}"
        message = (f"{row['net']} ({row['class']}) may move by {row['figure']:.3f} of the supply ({source}), "
                   f"over the bound {args.bound:.2f}")
        print(("over: " if args.record_only else "FAIL: ") + message)
    unnamed = 0
    if summary["unnamed"]:
        print(f"control noise: the router counts {summary['unnamed']} more nets that could flip on the routed "
              "extraction and names none (listed, not judged)")
    if failed:
        print(f"control noise: ERROR {level}, inputs do not match")
        return 1
    if args.record_only:
        print(f"control noise: RECORD {level}, {len(over) + unnamed} of {len(rows)} nets over {args.bound:.2f}, "
              "not judged")
        return 0
    if over or unnamed:
        print(f"control noise: FAIL {level}, {len(over) + unnamed} of {len(rows)} nets over {args.bound:.2f}")
        return 1
    print(f"control noise: PASS {level}, every one of {len(rows)} nets at or under {args.bound:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
