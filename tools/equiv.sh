#!/bin/bash
# proves a placed, scan-stitched netlist equal to its RTL; the caller sets the
# EQUIV_ variables below, and only a proof exits 0
set -euo pipefail

for name in EQUIV_DIR EQUIV_TOP EQUIV_RTL EQUIV_NETLIST EQUIV_LIBS EQUIV_HINTS EQUIV_CLOCKS; do
  if [ -z "${!name:-}" ]; then
    echo "equiv: $name is not set" >&2
    exit 5
  fi
done
budget=${EQUIV_BUDGET:-240}
threads=${EQUIV_THREADS:-4}

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml"
mkdir -p "$work/in"
cd "$work"
start=$(date +%s)

# reference: the RTL as word-level cells, macros as boxes, without the scan outputs
args=(--top "$EQUIV_TOP" -o in/ref.v --findings in/findings.txt --threads "$threads")
for lib in $EQUIV_LIBS; do args+=(--lib "$lib"); done
for box in ${EQUIV_BOXES:-}; do args+=(--blackbox "$box"); done
for port in ${EQUIV_REMOVED:-}; do args+=(--remove-port "$port"); done
gatesyn ref "${args[@]}" $EQUIV_RTL
echo "equiv: reference written, findings:"
cut -d' ' -f1 in/findings.txt | sort | uniq -c

# a copy of the netlist whose scan outputs are inner wires
cp "$EQUIV_NETLIST" in/netlist.v
for port in ${EQUIV_REMOVED:-}; do
  before=$(grep -c "\boutput\b.*\b$port;" in/netlist.v || true)
  if [ "$before" != 1 ]; then
    echo "equiv: $EQUIV_NETLIST declares output $port $before times, not once" >&2
    exit 5
  fi
  sed -i -E "s/^(\s*)output(\s.*\b$port;)/\1wire\2/" in/netlist.v
  perl -0pi -e "s/(module\s+$EQUIV_TOP\s*\([^;]*?)\b$port\s*,\s*/\1/s; s/(module\s+$EQUIV_TOP\s*\([^;]*?),\s*$port(\s*\))/\1\2/s" in/netlist.v
  if grep -q "\boutput\b.*\b$port;" in/netlist.v \
     || perl -0ne "exit(/module\s+$EQUIV_TOP\s*\([^;]*\b$port\b[^;]*\);/s ? 0 : 1)" in/netlist.v; then
    echo "equiv: $port is still a port of the netlist copy" >&2
    exit 5
  fi
done
cp -r "$EQUIV_HINTS" in/stages

# job. The RTL leaves some values unknown (x) where any value serves, and
# synthesis picks one, so an x of the reference matches either value.
list() { local out="" item; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "[$out]"; }
held=""
for port in ${EQUIV_HOLD:-}; do held+="${held:+, }$port: 0"; done
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: $(list $EQUIV_LIBS)"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: $(list $EQUIV_CLOCKS)"
  [ -n "$held" ] && echo "constants: {$held}"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml
cat job.yaml

status=0
eqcheck --config job.yaml || status=$?
echo "equiv: eqcheck exit $status after $(( $(date +%s) - start )) s"
exit $status
