"""Enable duty of the clock gates by bank, from the GATE_DUTY lines of a run.

Usage: gate_duty.py RUN.log OUT.txt

Every clk_gate instance prints one line at the end of a run given +gate_duty:
'GATE_DUTY <instance> <open edges> <edges>'. Instances that differ only in
their indices are one bank class. The OCCs' own gates are left out.
"""

import re
import sys


def fail(message):
    print(f"gate_duty: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: gate_duty.py RUN.log OUT.txt")
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    if not any(line.strip() == "BENCH PASS" for line in lines):
        fail("the run did not pass")

    classes = {}
    for line in lines:
        if not line.startswith("GATE_DUTY"):
            continue
        match = re.fullmatch(r"GATE_DUTY (\S+)\.u_gate_duty (\d+) (\d+)", line)
        if not match:
            fail(f"unread line: {line}")
        instance, opened, edges = match.group(1), int(match.group(2)), int(match.group(3))
        if ".u_occ_" in instance:
            continue
        if edges == 0:
            fail(f"{instance} saw no clock edge")
        name = re.sub(r"^lumbyn_gfp_tb\.dut\.", "", instance)
        name = re.sub(r"\[\d+\]", "[*]", name)
        entry = classes.setdefault(name, [0, 0, 0, 1.0, 0.0])
        entry[0] += 1
        entry[1] += opened
        entry[2] += edges
        entry[3] = min(entry[3], opened / edges)
        entry[4] = max(entry[4], opened / edges)
    if not classes:
        fail("no GATE_DUTY line; was the run given +gate_duty?")

    width = max(len(name) for name in classes) + 2
    text = [f"{'bank class':<{width}}{'gates':>6}{'duty':>8}{'least':>8}{'most':>8}"]
    for name in sorted(classes):
        count, opened, edges, least, most = classes[name]
        text.append(f"{name:<{width}}{count:6d}{100 * opened / edges:7.1f}%{100 * least:7.1f}%{100 * most:7.1f}%")
    text.append(f"{sum(entry[0] for entry in classes.values())} gate instances in {len(classes)} classes")
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
