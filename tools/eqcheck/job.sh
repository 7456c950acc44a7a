#!/bin/sh
# Equivalence job of a netlist against the RTL: job.sh plain|scan NETLIST SYNTH_DIR JOB_DIR WALL_S THREADS
# Liberty files come from SYNTH_LIBS in the environment (set by tools.mk).
set -eu
form=$1
netlist=$2
synth_dir=$3
job_dir=$4
wall_s=$5
threads=$6
here=$(cd "$(dirname "$0")" && pwd)

# The checker refuses links and inputs in its own folder, so it runs in the real folder with
# copies of its inputs one level below.
mkdir -p "$job_dir/in"
job_dir=$(realpath "$job_dir")
rm -rf "$job_dir/in/stages" "$job_dir/report.json" "$job_dir/eqcheck.log"
cp -r "$(realpath "$synth_dir")/stages" "$job_dir/in/stages"

case $form in
  plain)
    cp "$synth_dir/reference.v" "$synth_dir/reference.v.boxes" "$synth_dir/reference.findings" "$job_dir/in/"
    cp "$netlist" "$job_dir/in/netlist.v"
    ;;
  scan)
    # The reference without scan_out is written beforehand. The netlist copy loses the port too:
    # scan_out becomes an inner wire, so the chains stay whole but are not compared.
    sed -E -e '/^module lumbyn_gfp/,/\);/{s/^[[:space:]]*scan_out,?[[:space:]]*$//;s/,[[:space:]]*scan_out([[:space:]]*[,)])/\1/;s/\(scan_out,[[:space:]]*/(/}' \
      -e 's/^([[:space:]]*)output([[:space:]]+\[15:0\][[:space:]]+scan_out;)/\1wire\2/' \
      "$netlist" > "$job_dir/in/netlist.v"
    # A port list that ends with scan_out loses it with the comma before it.
    perl -0pi -e 's/,\s*scan_out\s*\);/);/' "$job_dir/in/netlist.v"
    if grep -Eq '^[[:space:]]*scan_out\)' "$job_dir/in/netlist.v"; then
      echo "job.sh: scan_out is still in the port list of the netlist copy" >&2
      exit 4
    fi
    if grep -Eq '^[[:space:]]*output.*scan_out' "$job_dir/in/netlist.v"; then
      echo "job.sh: scan_out is still a port of the netlist copy" >&2
      exit 4
    fi
    ;;
  *)
    echo "job.sh: form is plain or scan" >&2
    exit 4
    ;;
esac

# An x of the reference may take any value only where the reference itself has one.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$job_dir/in/reference.findings"; then
  golden_x=dont_care
fi

liberty=$(for lib in $SYNTH_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@LIBERTY@|$liberty|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@WALL_S@|$wall_s|" -e "s|@THREADS@|$threads|" \
  "$here/job.yaml.in" > "$job_dir/job.yaml"
if [ "$form" = scan ]; then
  echo "constants: {scan_en: 0}" >> "$job_dir/job.yaml"
fi

# Only exit 0 is a pass; 2 is no answer, and a real fault can end there too.
cd "$job_dir"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -n 5 eqcheck.out
if [ "$status" -ne 0 ]; then
  echo "job.sh: equivalence $form failed with exit $status, see $job_dir/eqcheck.out" >&2
fi
exit "$status"
