#!/usr/bin/env bash
# Equivalence of a placed netlist with its RTL, driven by equiv.mk
set -euo pipefail

run_kind=$1
top=$EQUIV_TOP
threads=${EQUIV_THREADS:-3}
started=$SECONDS

# eqcheck refuses a path through a symbolic link, and inputs in its own folder.
work=$(realpath -m "$EQUIV_WORK")
inputs=$work/inputs
rm -rf "$work"
mkdir -p "$inputs"

# reference
library_options=()
for library in $EQUIV_LIBS; do
  library_options+=(--lib "$library")
done
${GATESYN:-gatesyn} ref --top "$top" "${library_options[@]}" --blackbox "$EQUIV_BLACKBOX" \
  --remove-port "$EQUIV_SCAN_OUT" --threads "$threads" \
  --findings "$work/reference.findings" -o "$inputs/${top}_reference.v" $EQUIV_RTL \
  > "$work/reference.log" 2>&1

# netlist of the placed layout, without taps
cat > "$work/write_netlist.tcl" <<EOF
foreach lef {$EQUIV_LEFS} {
  read_lef \$lef
}
read_def $EQUIV_DEF
write_verilog -remove_cells {TAPCELL*} $work/${top}_placed.v
EOF
${LAYPNR:-laypnr} -threads "$threads" -no_splash -exit "$work/write_netlist.tcl" > "$work/netlist.log" 2>&1

if grep -Eq '^ *DFF[HL]QNx' "$work/${top}_placed.v"; then
  echo "equiv: $EQUIV_DEF still holds flops without scan, so it is not the stitched netlist" >&2
  exit 1
fi

# The scan output becomes an internal wire, so the chains stay but are not compared.
netlist=$inputs/${top}_placed.v
sed -E "/^ +$EQUIV_SCAN_OUT,\$/d; s/^ output (\[[0-9]+:[0-9]+\] )?$EQUIV_SCAN_OUT;/ wire \1$EQUIV_SCAN_OUT;/" \
  "$work/${top}_placed.v" > "$netlist"
if grep -Eq "^ output .*\b$EQUIV_SCAN_OUT;" "$netlist"; then
  echo "equiv: port $EQUIV_SCAN_OUT was not removed from the netlist copy" >&2
  exit 1
fi

# For the self-test, one AND2 that drives a flop's D pin becomes an OR2 of the same size.
expected=0
if [ "$run_kind" = mutant ]; then
  expected=1
  python3 - "$netlist" > "$work/mutation.txt" <<'EOF'
import re
import sys

path = sys.argv[1]
text = open(path).read()
cells = list(re.finditer(r'\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);', text, re.S))
pins = lambda body: dict(re.findall(r'\.(\w+)\(([^()]*)\)', body))
data_nets = {pins(cell.group(3)).get('D') for cell in cells if cell.group(1).startswith('SDF')}
gates = sorted((cell.group(2), cell) for cell in cells
               if cell.group(1).startswith('AND2x') and pins(cell.group(3)).get('Y') in data_nets)
if not gates:
    sys.exit('no AND2 drives a flop')
name, cell = gates[0]
changed = cell.group(1).replace('AND2', 'OR2', 1)
start = cell.start(1)
text = text[:start] + changed + text[cell.end(1):]
open(path, 'w').write(text)
print(f'{name}: {cell.group(1)} -> {changed}, output {pins(cell.group(3))["Y"]}')
EOF
  cat "$work/mutation.txt"
fi
rm "$work/${top}_placed.v"

# job
cp -r "$EQUIV_HINTS" "$inputs/stages"
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$(echo $EQUIV_LIBS | sed 's/ /, /g')|" \
  -e "s|@THREADS@|$threads|" "$(dirname "$0")/equiv_job.yaml.in" > "$work/job.yaml"

# Exit 2 (no answer) and the refusals count as failures, as does a pass of the mutant.
status=0
(cd "$work" && ${EQCHECK:-eqcheck} --config job.yaml > eqcheck.out 2>&1) || status=$?
grep -h 'Verdict' "$work/eqcheck.out" | cut -c1-400 || true
elapsed=$((SECONDS - started))
if [ "$status" -ne "$expected" ]; then
  echo "equiv: $run_kind FAILED, eqcheck exit $status where $expected was expected ($elapsed s, $work/eqcheck.log)" >&2
  exit 1
fi
if [ "$run_kind" = mutant ]; then
  echo "equiv: self-test passed, the changed netlist was found different ($elapsed s)"
else
  echo "equiv: the placed netlist is equivalent to the RTL ($elapsed s)"
fi
