#!/bin/bash
# Equivalence of a layout netlist against its RTL: gatesyn's reference, eqcheck's proof
# usage: tools/equiv.sh TOP NETLIST OUT_DIR SOURCES STAGES "BOXES" "LIBERTY"
set -euo pipefail
top=$1
netlist=$2
out_dir=$3
sources=$4
stages=$5
boxes=$6
liberty=$7
threads=${EQUIV_THREADS:-4}

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
mkdir -p "$out_dir/in"
work=$(realpath "$out_dir")
rm -f "$work/report.json" "$work/eqcheck.log"

rtl=()
while read -r line; do
  [[ -z $line || $line == \#* || $line == +define+* ]] && continue
  rtl+=("$(realpath "$line")")
done < "$sources"

box_args=()
for box in $boxes; do
  box_args+=(--blackbox "$box")
done

# Cells that the RTL instantiates, such as the clock gates, are read from
# the same libraries as the netlist's.
libs=()
lib_args=()
for file in $liberty; do
  name=$(basename "$file" .gz)
  if [[ $file == *.gz ]]; then
    gunzip -c "$file" > "$work/in/$name"
  else
    cp "$file" "$work/in/$name"
  fi
  libs+=("'in/$name'")
  lib_args+=(--lib "$work/in/$name")
done

# The scan outputs are left out on both sides: the RTL ties the top's own
# chains low, and the layout drives them from the stitched flops.
gatesyn ref --top "$top" "${box_args[@]}" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/ref_findings.txt" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body, count = re.subn(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
if count != 1:
    sys.exit("equiv.sh: no scan_out output in " + sys.argv[1])
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON

rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(IFS=,; echo "${libs[*]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: ${EQUIV_WALL:-3600}
JOB

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck exit $status (0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or could not run)"
exit $status
