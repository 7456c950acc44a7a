#!/usr/bin/env python3
"""Worst static drop of each rail with the bump lattice shifted, one drop map a case."""
import argparse
import csv
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SUPPLY_V = 0.7
HERE = Path(__file__).resolve().parent

def feed_points(case, dx, dy, def_path):
    log = case / "power_sources.log"
    with open(log, "w") as out:
        result = subprocess.run([sys.executable, str(HERE / "power_sources.py"), "--offset", dx, dy,
                                 def_path, str(case / "power_sources.toml")],
                                stdout=out, stderr=subprocess.STDOUT)
    bumps = dict(re.findall(r"(VDD|VSS) fed by (\d+ bumps at \d+ points)", log.read_text()))
    return result.returncode == 0, bumps

def drop_map(case, args):
    env = dict(os.environ, IR_DB=args.db, IR_POWER=args.power,
               IR_SOURCES=str(case / "power_sources.toml"), IR_OUT=str(case))
    start = time.time()
    with open(case / "ir_map.log", "w") as out:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", str(args.threads),
                                 str(HERE / "ir_map.tcl")], cwd=case, env=env,
                                stdout=out, stderr=subprocess.STDOUT)
    return result.returncode, time.time() - start

def worst_instance(voltage_csv, rail):
    # The lowest VDD pin or the highest VSS pin
    worst = None
    with open(voltage_csv) as table:
        for row in csv.DictReader(table):
            drop = SUPPLY_V - float(row["Voltage"]) if rail == "VDD" else float(row["Voltage"])
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    return worst

def main():
    parser = argparse.ArgumentParser(description="Drop maps of both rails over a grid of bump lattice offsets.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the straps")
    parser.add_argument("--db", required=True, help="the same layout as an OpenROAD database")
    parser.add_argument("--power", required=True, help="sign-off's per-instance power table")
    parser.add_argument("--out", required=True, help="folder for the cases and the table")
    parser.add_argument("--dx", nargs="+", default=["0", "10", "20", "30"], help="shifts of the lattice in x, um")
    parser.add_argument("--dy", nargs="+", default=["0", "10", "20", "30"], help="shifts of the lattice in y, um")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    for path in (args.def_path, args.db, args.power):
        if not Path(path).is_file():
            sys.exit(f"ir_offsets: no file {path}")
    out_dir = Path(args.out)

    # Feed points of every case
    cases = []
    failed = []
    for dx in args.dx:
        for dy in args.dy:
            case = out_dir / f"dx{dx}_dy{dy}"
            case.mkdir(parents=True, exist_ok=True)
            written, bumps = feed_points(case, dx, dy, args.def_path)
            if not written:
                failed.append(f"dx {dx}, dy {dy}: no feed points, see {case / 'power_sources.log'}")
                continue
            cases.append((dx, dy, case, bumps))

    # Drop maps, a few sessions at a time
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = list(pool.map(lambda entry: drop_map(entry[2], args), cases))

    rows = []
    for (dx, dy, case, bumps), (code, seconds) in zip(cases, runs):
        log = (case / "ir_map.log").read_text()
        percent = dict(re.findall(r"Net\s+: (\S+)\n(?:.*\n)*?Percentage drop\s+: ([\d.]+) %", log))
        if code != 0 or "[ERROR" in log or set(percent) != {"VDD", "VSS"}:
            failed.append(f"dx {dx}, dy {dy}: the drop map failed, see {case / 'ir_map.log'}")
            continue
        power = re.search(r"instances set, ([\d.]+) mW", log)
        row = {"dx_um": dx, "dy_um": dy, "power_mw": power.group(1) if power else "", "minutes": f"{seconds / 60:.1f}"}
        for rail in ("VDD", "VSS"):
            drop, instance, x, y = worst_instance(case / f"{rail}.voltage.csv", rail)
            row[f"{rail}_bumps"] = bumps.get(rail, "")
            row[f"{rail}_pct"] = percent[rail]
            row[f"{rail}_mv"] = f"{drop * 1e3:.2f}"
            row[f"{rail}_worst_at"] = f"({x:.1f}, {y:.1f}) {instance}"
        rows.append(row)

    # Table
    fields = ["dx_um", "dy_um", "power_mw", "VDD_bumps", "VDD_pct", "VDD_mv", "VDD_worst_at",
              "VSS_bumps", "VSS_pct", "VSS_mv", "VSS_worst_at", "minutes"]
    with open(out_dir / "ir_offsets.csv", "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    lines = [f"{'dx':>5} {'dy':>5} {'mW':>6}  {'VDD %':>6} {'VDD mV':>7}  {'VSS %':>6} {'VSS mV':>7}  "
             f"{'VDD bumps':<22} {'VSS bumps':<22}"]
    for row in rows:
        lines.append(f"{row['dx_um']:>5} {row['dy_um']:>5} {row['power_mw']:>6}  {row['VDD_pct']:>6} {row['VDD_mv']:>7}  "
                     f"{row['VSS_pct']:>6} {row['VSS_mv']:>7}  {row['VDD_bumps']:<22} {row['VSS_bumps']:<22}")
    if rows:
        worst = max(rows, key=lambda row: max(float(row["VDD_mv"]), float(row["VSS_mv"])))
        rail = "VDD" if float(worst["VDD_mv"]) >= float(worst["VSS_mv"]) else "VSS"
        lines.append(f"worst: {rail} {worst[rail + '_pct']}% ({worst[rail + '_mv']} mV) at dx {worst['dx_um']} um, "
                     f"dy {worst['dy_um']} um, at {worst[rail + '_worst_at']}")
    lines += [f"FAILED {reason}" for reason in failed]
    (out_dir / "ir_offsets.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(1)

if __name__ == "__main__":
    main()
