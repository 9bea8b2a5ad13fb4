#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "goldfinch"
MODES = ("func", "shift")
CORNER = "SS"


def fail(message):
    print(f"exception_endpoints: {message}")
    print("EXCEPTION COUNT FAIL")
    sys.exit(1)


def flow_value(name):
    rule = f"print-value: ; @echo $({name})\n"
    done = subprocess.run(["make", "--no-print-directory", "-s", "-C", str(ROOT), "-f", "Makefile", "-f", "-", "print-value"],
                          input=rule, capture_output=True, text=True)
    if done.returncode != 0:
        fail(f"make could not give {name}: {done.stderr.strip()}")
    return done.stdout.strip()


def read_list(path):
    if not path.exists():
        return []
    return [line for line in path.read_text().splitlines() if line]


def grouped(pins):
    groups = {}
    for pin in pins:
        key = re.sub(r"\[\d+\]", "[*]", pin)
        groups[key] = groups.get(key, 0) + 1
    return sorted(groups.items(), key=lambda item: (-item[1], item[0]))


def run_session(arguments, environment, mode, keep, threads):
    folder = arguments.out / f"{mode}_{'with' if keep else 'without'}"
    folder.mkdir(parents=True, exist_ok=True)
    session = environment | {"MODE": mode, "KEEP_EXCEPTIONS": str(keep), "RESULTS": str(folder), "FLOW_THREADS": str(threads)}
    log = folder / "session.log"
    start = time.time()
    try:
        with open(log, "w") as stream:
            done = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(threads),
                                   str(ROOT / "scripts" / "exception_endpoints.tcl")],
                                  stdout=stream, stderr=subprocess.STDOUT, env=session, timeout=arguments.timeout)
        status = done.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    return mode, keep, folder, status, time.time() - start


def summarize(out, folder_of, partitions_of):
    lines = []
    totals = {"exceptions": 0, "summed": 0, "timed": 0}
    for mode in MODES:
        kept = folder_of[mode, 1]
        taken = folder_of[mode, 0]
        timed = {(side, keep): set(read_list(folder_of[mode, keep] / f"timed_{side}.txt")) for side in ("max", "min") for keep in (0, 1)}
        table = [line.split("\t", 3) for line in read_list(kept / "exceptions.txt")]
        if [row[:3] for row in table] != [row[:3] for row in (line.split("\t", 3) for line in read_list(taken / "exceptions.txt"))]:
            fail(f"{mode}: the two sessions read different exceptions")

        # endpoints each exception names, before it applies
        named = {}
        explained = {"max": set(), "min": set()}
        for index, command, sides, text in table:
            pins = set()
            for side in sides.split():
                found = set(read_list(taken / f"exception_{index}_{side}.txt"))
                pins |= found
                if command == "set_false_path":
                    explained[side] |= found
            named[index] = pins

        # a case analysis covers what is no longer timed and no false path explains
        lost = {side: timed[side, 0] - timed[side, 1] for side in ("max", "min")}
        unexplained = (lost["max"] - explained["max"]) | (lost["min"] - explained["min"])
        for index, command, sides, text in table:
            if command in ("set_case_analysis", "set_disable_timing"):
                named[index] = set(unexplained)

        inside = partitions_of[mode]
        distinct = set().union(*named.values()) if named else set()
        summed = sum(len(pins) for pins in named.values())
        lines += [f"mode {mode}, corner {CORNER}", ""]
        for index, command, sides, text in table:
            pins = named[index]
            kept_max = len(pins & timed["max", 1])
            kept_min = len(pins & timed["min", 1])
            lines.append(f"  {index:>2} {text}")
            lines.append(f"     endpoints {len(pins)}, still timed with the exceptions: setup {kept_max}, hold {kept_min}")
            for side in sides.split():
                with_it = len(read_list(kept / f"exception_{index}_{side}.txt"))
                lines.append(f"     {'setup' if side == 'max' else 'hold'} paths it names reach {len(read_list(taken / f'exception_{index}_{side}.txt'))} endpoints without the exceptions and {with_it} with them")
            pin_names = {}
            for pin in pins:
                name = pin.rsplit("/", 1)[-1]
                pin_names[name] = pin_names.get(name, 0) + 1
            if pin_names:
                lines.append("     by pin: " + ", ".join(f"{name} {count}" for name, count in sorted(pin_names.items())))
            for group, count in grouped(pins)[:8]:
                lines.append(f"       {count:>5}  {group}")
            (out / f"{mode}_exception_{index}.txt").write_text("".join(f"{pin}\n" for pin in sorted(pins)))
        lines.append("")
        for side, label in (("max", "setup"), ("min", "hold")):
            lines.append(f"  {label} endpoints timed: {len(timed[side, 0])} without the exceptions, {len(timed[side, 1])} with them")
            for pin in sorted(lost[side]):
                lines.append(f"    no {label} check left: {pin}")
        lines.append(f"  exceptions {len(table)}, endpoints summed {summed}, distinct {len(distinct)}, inside a partition {len(distinct & inside)}")
        lines.append("")
        totals["exceptions"] += len(table)
        totals["summed"] += summed
        totals["timed"] += len(timed["max", 1])
    lines.append(f"both modes: exceptions={totals['exceptions']} excepted_endpoints={totals['summed']} timed_endpoints={totals['timed']}")
    return lines, totals


def main():
    parser = argparse.ArgumentParser(
        description="Endpoints of the top's timing exceptions in OpenSTA, one session a mode at SS with and without the exceptions.")
    parser.add_argument("database", type=Path, help="routed top, for example build/route/goldfinch/final.odb")
    parser.add_argument("spef", type=Path, help="its SS parasitics, for example build/route/goldfinch/goldfinch_SS.spef")
    parser.add_argument("out", type=Path, help="folder for the endpoint lists and summary.txt, emptied first")
    parser.add_argument("--views", type=Path, help="folder that holds the partitions' views in NAME/, by default the database's folder's parent")
    parser.add_argument("--threads", type=int, default=4, choices=(1, 2, 4), help="threads in all; sessions run side by side, one thread each")
    parser.add_argument("--signoff", type=Path, help="a sign-off report.json of the same database, whose exceptions figures must agree")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session may take")
    arguments = parser.parse_args()

    arguments.database = arguments.database.resolve()
    arguments.spef = arguments.spef.resolve()
    views = (arguments.views or arguments.database.parent.parent).resolve()
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set")
    partitions = flow_value(f"PARTITIONS_{TOP}").split()
    inputs = [arguments.database, arguments.spef] + [views / name / f"{name}{suffix}" for name in partitions for suffix in (".lef", f"_{CORNER}.lib")]
    missing = [str(path) for path in inputs if not path.is_file() or path.stat().st_size == 0]
    if missing:
        fail("missing input: " + " ".join(missing))

    out = arguments.out.resolve()
    if out == ROOT or out in arguments.database.parents or out in views.parents or out == views:
        fail(f"{out} holds the inputs or the checkout and is not emptied")
    if out.exists():
        subprocess.run(["rm", "-rf", str(out)], check=True)
    out.mkdir(parents=True)
    arguments.out = out

    # the flow's own setup, with the partitions' views read from the views folder
    environment = dict(os.environ) | {
        "DESIGN": TOP, "OUT_DIR": str(views / TOP), "CORNER": CORNER,
        "MACROS": flow_value(f"MACROS_{TOP}"), "PARTITIONS": " ".join(partitions),
        "DATABASE": str(arguments.database), "SPEF": str(arguments.spef),
    }
    for name in ("FLOW_VTS", "REPAIR_VTS", f"LIBS_{CORNER}", f"REPAIR_LIBS_{CORNER}"):
        environment[name] = flow_value(name)
        if not environment[name]:
            fail(f"the flow gives no {name}")

    jobs = arguments.threads
    sessions = [(mode, keep) for mode in MODES for keep in (1, 0)]
    with ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(lambda session: run_session(arguments, environment, *session, 1), sessions))
    folder_of = {}
    for mode, keep, folder, status, seconds in results:
        label = f"{mode} {'with' if keep else 'without'} the exceptions"
        print(f"{label}: {seconds:.0f} s")
        log = (folder / "session.log").read_text(errors="replace")
        if status != 0:
            fail(f"{label}: openroad ended with {status}, see {folder / 'session.log'}")
        if "EXCEPTION SESSION DONE" not in log:
            fail(f"{label}: the session did not finish, see {folder / 'session.log'}")
        errors = [line for line in log.splitlines() if line.startswith("[ERROR") or line.startswith("Error")]
        if errors:
            fail(f"{label}: {errors[0]}")
        folder_of[mode, keep] = folder
    partitions_of = {mode: set(read_list(folder_of[mode, 1] / "partition_endpoints.txt")) | set(read_list(folder_of[mode, 0] / "partition_endpoints.txt")) for mode in MODES}

    lines, totals = summarize(out, folder_of, partitions_of)
    lines.insert(0, f"database {arguments.database}")
    lines.insert(1, f"parasitics {arguments.spef}")
    lines.insert(2, f"partition views {views}")
    lines.insert(3, "")
    verdict = 0
    if arguments.signoff:
        figures = json.loads(arguments.signoff.read_text())["figures"]
        lines.append("sign-off:   exceptions={} excepted_endpoints={} timed_endpoints={}".format(
            figures.get("exceptions"), figures.get("excepted_endpoints"), figures.get("timed_endpoints")))
        differ = [name for name, key in (("exceptions", "exceptions"), ("summed", "excepted_endpoints"), ("timed", "timed_endpoints"))
                  if figures.get(key) != totals[name]]
        lines.append("the counts differ from sign-off's: " + ", ".join(differ) if differ else "the counts agree with sign-off's")
        verdict = 1 if differ else 0
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(verdict)


if __name__ == "__main__":
    main()
