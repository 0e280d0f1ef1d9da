#!/usr/bin/env python3
# Clock tree slew against the SDC's clock-path limit

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SESSION = Path(__file__).with_name("check_clock_slew.tcl")


def say(text):
    print(f"check-clock-slew: {text}", flush=True)


def read_results(path):
    """Limits, unannotated drivers and pins of one session, from a file that must end with END."""
    limits, unannotated, pins, nets = {}, [], [], {}
    lines = path.read_text().splitlines() if path.exists() else []
    if not lines or lines[-1] != "END":
        raise ValueError(f"{path} is missing or was cut short")
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "LIMIT" and len(fields) == 4:
            limits.setdefault(fields[1], {})[fields[2]] = float(fields[3])
        elif fields[0] == "UNANNOTATED" and len(fields) == 2:
            unannotated.append(fields[1])
        elif fields[0] == "PIN" and len(fields) == 9:
            clock, kind, name, cell, reached, annotated, rise, fall = fields[1:]
            pins.append({"clock": clock, "kind": kind, "name": name, "cell": cell, "reached": int(reached),
                         "annotated": int(annotated), "rise": float(rise), "fall": float(fall)})
        elif fields[0] == "NETS" and len(fields) == 3:
            nets[fields[1]] = int(fields[2])
        else:
            raise ValueError(f"unreadable line in {path}: {line!r}")
    return limits, unannotated, pins, nets


def judge(mode, corner, results):
    """Print the worst pin and every miss of one session. Returns the number of problems."""
    limits, _, pins, nets = results
    problems = []
    tag = f"{mode}/{corner}"
    for clock, count in sorted(nets.items()):
        sinks = sum(1 for pin in pins if pin["clock"] == clock and pin["kind"] == "sink")
        say(f"{tag}: clock {clock}: {count} nets, {sum(1 for pin in pins if pin['clock'] == clock)} pins, {sinks} sinks")
        if sinks == 0:
            problems.append(f"clock {clock} reaches no register, SRAM or block clock pin")
        if set(limits.get(clock, {})) != {"rise", "fall"}:
            problems.append(f"the SDC sets no clock-path set_max_transition for both edges of clock {clock}")
    if not nets:
        problems.append("the SDC creates no clock with a source in the layout")

    # Parasitics must cover every net of the tree
    bare = [pin for pin in pins if not pin["annotated"]]
    say(f"{tag}: {len(pins)} clock tree pins read, {len(bare)} of them on nets without parasitics")
    for pin in bare:
        if pin["kind"] in ("driver", "port"):
            problems.append(f"clock net driven by {pin['name']} has no parasitics in the SPEF")
    if bare:
        problems.append(f"{len(bare)} clock tree pins are on nets without parasitics")

    # Find the worst slew and the smallest margin, in the library's time unit (ps)
    slowest = None
    closest = None
    over = []
    for pin in pins:
        if pin["kind"] == "unknown":
            problems.append(f"{pin['name']} ({pin['cell']}) has no Liberty, so the walk cannot pass it")
            continue
        if not pin["reached"]:
            problems.append(f"clock {pin['clock']} does not reach {pin['name']} in the timer")
        limit = limits.get(pin["clock"], {})
        for edge in ("rise", "fall"):
            if slowest is None or pin[edge] > slowest[1][slowest[2]]:
                slowest = (None, pin, edge, None)
            if edge not in limit:
                continue
            margin = limit[edge] - pin[edge]
            if closest is None or margin < closest[0]:
                closest = (margin, pin, edge, limit[edge])
            if margin < 0:
                over.append((margin, pin, edge, limit[edge]))
    for label, found in (("worst slew", slowest), ("least margin", closest)):
        if found:
            margin, pin, edge, limit = found
            say(f"{tag}: {label} {pin[edge]:.1f} ps ({edge}) at {pin['name']} ({pin['cell']}, {pin['kind']}) "
                f"of {pin['clock']}" + (f", limit {limit:g} ps, margin {margin:.1f} ps" if limit is not None else ""))
    for margin, pin, edge, limit in sorted(over, key=lambda entry: entry[0])[:10]:
        say(f"{tag}: over {pin[edge]:.1f} ps ({edge}) at {pin['name']} ({pin['cell']}), limit {limit:g} ps")
    if over:
        problems.append(f"{len(over)} clock pin edges over the limit")
    for problem in sorted(set(problems))[:20]:
        say(f"{tag}: FAIL {problem}")
    return len(problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="the final .odb, or a .def with --lef")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--mode", nargs=2, action="append", metavar=("NAME", "SDC"), required=True)
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "LIBERTY"), required=True,
                        help="a corner's Liberty files, separated by spaces")
    parser.add_argument("--spef", nargs=2, action="append", metavar=("CORNER", "SPEF"), default=[],
                        help="the corner's parasitics; 'placement' estimates them from placement, which is no sign-off")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    spefs = dict(args.spef)
    inputs = [args.layout, *args.lef] + [sdc for _, sdc in args.mode]
    for corner, libs in args.corner:
        inputs += libs.split()
        if corner not in spefs:
            say(f"FAIL no parasitics given for corner {corner}")
            sys.exit(1)
        if spefs[corner] != "placement":
            inputs.append(spefs[corner])
    missing = [name for name in inputs if not Path(name).is_file()]
    if missing:
        say(f"FAIL missing input {missing[0]}")
        sys.exit(1)

    failed = 0
    for mode, sdc in args.mode:
        for corner, libs in args.corner:
            stem = out / f"{mode}_{corner}"
            results = stem.with_suffix(".tsv")
            results.unlink(missing_ok=True)
            parasitics = spefs[corner]
            say(f"{mode}/{corner}: timing {args.layout} with {sdc} and "
                + ("parasitics estimated from placement (no sign-off figure)" if parasitics == "placement" else parasitics))
            environment = os.environ | {"SLEW_LAYOUT": args.layout, "SLEW_LEFS": " ".join(args.lef), "SLEW_LIBS": libs,
                                        "SLEW_SPEF": parasitics, "SLEW_SDC": sdc, "SLEW_RESULTS": str(results)}
            environment.setdefault("PLATFORM_DIR", os.path.expandvars("$FLOW_HOME/platforms/asap7"))
            try:
                run = subprocess.run(["openroad", "-no_splash", "-threads", str(args.threads), "-exit", str(SESSION)],
                                     env=environment, capture_output=True, text=True, timeout=args.timeout)
                log = run.stdout + run.stderr
                code = run.returncode
            except subprocess.TimeoutExpired:
                log, code = "", "time-out"
            stem.with_suffix(".log").write_text(log)
            errors = [line for line in log.splitlines() if re.match(r"\[ERROR|Error:", line)]

            # A SPEF line that names nothing in the layout leaves its net unannotated
            errors += [line for line in log.splitlines() if re.search(r"\.spef line \d+, .* not found", line)]
            if code or errors:
                say(f"{mode}/{corner}: FAIL {errors[0] if errors else f'openroad ended with {code}'}; "
                    f"see {stem.with_suffix('.log')}")
                failed += 1
                continue
            try:
                failed += judge(mode, corner, read_results(results))
            except ValueError as problem:
                say(f"{mode}/{corner}: FAIL {problem}")
                failed += 1
    if failed:
        say(f"FAIL {failed} problems; the sessions' logs are in {out}")
        sys.exit(1)
    say("PASS every clock tree pin is within its clock-path limit at every corner and mode")


if __name__ == "__main__":
    main()
