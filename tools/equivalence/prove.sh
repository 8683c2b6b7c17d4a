#!/bin/bash
# Equivalence of a netlist and the RTL
set -euo pipefail

usage() {
  echo "usage: prove.sh --top NAME --netlist FILE --stages DIR --results DIR --lib FILE [--lib FILE].. [--blackbox NAME].. [--remove-port NAME].. [--define NAME=VALUE].. [--threads N] [--job FILE] RTL.." >&2
  exit 4
}

say() {
  echo "equivalence: $*"
}

# Read the options
here="$(cd "$(dirname "$0")" && pwd)"
top=""
netlist=""
stages=""
results=""
job=""
threads=8
libs=()
boxes=()
removed=()
defines=()
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top="$2"; shift 2 ;;
    --netlist) netlist="$2"; shift 2 ;;
    --stages) stages="$2"; shift 2 ;;
    --results) results="$2"; shift 2 ;;
    --job) job="$2"; shift 2 ;;
    --threads) threads="$2"; shift 2 ;;
    --lib) libs+=("$2"); shift 2 ;;
    --blackbox) boxes+=("$2"); shift 2 ;;
    --remove-port) removed+=("$2"); shift 2 ;;
    --define) defines+=("$2"); shift 2 ;;
    --*) usage ;;
    *) break ;;
  esac
done
rtl=("$@")
[ -n "$top" ] && [ -n "$netlist" ] && [ -n "$stages" ] && [ -n "$results" ] || usage
[ ${#libs[@]} -gt 0 ] && [ ${#rtl[@]} -gt 0 ] || usage
job="${job:-$here/$top.yaml}"

# Check the inputs
for file in "$netlist" "$job" "${libs[@]}" "${rtl[@]}"; do
  [ -f "$file" ] || { say "missing $file"; exit 4; }
done
[ -f "$stages/ladder.txt" ] || { say "no synthesis stages in $stages"; exit 4; }

# Start a clean run folder on its real path
# The checker refuses a path through a symbolic link, and inputs that lie in its working folder.
mkdir -p "$results"
results="$(realpath "$results")"
rm -rf "$results/inputs" "$results/job.yaml" "$results/reference.log" "$results/report.json" "$results/eqcheck.log" \
  "$results/eqcheck.out"
mkdir -p "$results/inputs"
say "$top: $netlist against ${#rtl[@]} RTL files in $results"

# Write the reference
reference_options=()
for lib in "${libs[@]}"; do reference_options+=(--lib "$lib"); done
for box in "${boxes[@]}"; do reference_options+=(--blackbox "$box"); done
for port in "${removed[@]}"; do reference_options+=(--remove-port "$port"); done
for define in "${defines[@]}"; do reference_options+=(-D "$define"); done
say "writing the reference"
start=$(date +%s.%N)
"${SYNTHESIS:-gatesyn}" ref --top "$top" "${reference_options[@]}" -o "$results/inputs/ref.v" \
  --findings "$results/inputs/ref.findings" "${rtl[@]}" > "$results/reference.log" 2>&1 \
  || { cat "$results/reference.log"; say "the reference could not be written"; exit 4; }
reference_seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')

# Show the warnings and the findings that bear on the claim
grep -h '^Warning' "$results/reference.log" || true
if grep -E '^(x|z|undriven|latch|init|full_case|parallel_case|stop) ' "$results/inputs/ref.findings"; then
  say "the findings above bear on the claim, see golden_x in $job"
fi

# Copy the netlist without the scan outputs, which the RTL ties off
port_options=()
for port in "${removed[@]}"; do port_options+=(--port "$port"); done
if [ ${#removed[@]} -gt 0 ]; then
  python3 "$here/remove_ports.py" --top "$top" "${port_options[@]}" "$netlist" "$results/inputs/net.v"
else
  cp "$netlist" "$results/inputs/net.v"
fi
cp -rL "$stages" "$results/inputs/stages"

# Fill in the job
liberty="[$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
sed -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$threads|" "$job" > "$results/job.yaml"
if grep -n '@[A-Z]*@' "$results/job.yaml"; then
  say "unfilled fields in $results/job.yaml"
  exit 4
fi

# Run the proof
say "proving $top"
start=$(date +%s.%N)
status=0
(cd "$results" && "${EQUIVALENCE:-eqcheck}" --config job.yaml) 2>&1 | tee "$results/eqcheck.out" || status=$?
proof_seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')

# Report
# Only exit 0 passes. A real fault can also end without an answer (exit 2).
verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$results/report.json" 2>/dev/null || echo "no report")
printf 'equivalence: %s: %s, exit %d, reference %.1f s, proof %.1f s\n' "$top" "$verdict" "$status" "$reference_seconds" "$proof_seconds"
if [ "$status" -eq 0 ] && [ "$verdict" != "EQUIVALENT" ]; then
  say "$top: exit 0 without an equivalent verdict"
  exit 5
fi
exit "$status"
