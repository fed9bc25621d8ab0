#!/usr/bin/env bash
# Equivalence of a placed netlist with the RTL
set -euo pipefail

# Arguments: work folder, top, netlist, synthesis stages, include folder, "Liberty files", sources

# The checker refuses paths through links, so work in the real folder with the inputs one level below.
work=$(realpath -m "$1")
top=$2
netlist=$(realpath "$3")
stages=$(realpath "$4")
include=$(realpath "$5")
libs=$(for lib in $6; do realpath "$lib"; done)
shift 6
root=$(dirname "$(dirname "$(realpath "$0")")")

rm -rf "$work"
mkdir -p "$work/in"

# Write the reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$top" $(printf -- '--lib %s ' $libs) --remove-port scan_out --threads 8 -I "$include" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# Copy the netlist without its scan outputs
python3 "$root/flow/common/remove_ports.py" --input "$netlist" --output "$work/in/net.v" --port scan_out
cp -r "$stages" "$work/in/stages"

# Write the job: scan held off, values the RTL leaves open free to take any value
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: 8"
  echo "budget_wall_s: 900"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} >"$work/job.yaml"

cd "$work"
echo "equivalence: $top, $(basename "$netlist") against the RTL, in $work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equivalence: PASS" ;;
  1) echo "equivalence: FAIL, not equivalent (see $work/eqcheck.log)" ;;
  2) echo "equivalence: FAIL, no answer within the budget (see $work/eqcheck.log)" ;;
  *) echo "equivalence: FAIL, the check could not run (exit $status, see $work/eqcheck.log)" ;;
esac
exit $status
