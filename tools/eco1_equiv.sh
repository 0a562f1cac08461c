#!/bin/sh
# tools/eco1_equiv.sh BUILD NETLIST [REGISTER=INSTANCE..]: proves the layout netlist of the metal-only
# change equal to the patched RTL of $RTL, from a reset of both clock domains. The new register is made
# of a spare flop and gates, which may power up in states that the RTL lacks, so the proof without reset
# is undecided. Each REGISTER=INSTANCE names the flop of the layout that holds a register of the
# resynthesized RTL under another name.
set -e
build=$(realpath "$1")
netlist=$(realpath "$2")
shift 2
root=$(pwd)
work=$build/equiv
rm -rf "$work"
mkdir -p "$work/in"

libs=""
for lib in $LIBS_SLOW; do
  name=$(basename "$lib" .gz)
  case "$lib" in
    *.gz) gunzip -c "$lib" > "$work/in/$name" ;;
    *) cp "$lib" "$work/in/$name" ;;
  esac
  libs="$libs --lib in/$name"
  quoted="${quoted:+$quoted, }'in/$name'"
done

rtl=""
for file in $RTL; do
  rtl="$rtl $root/$file"
done

# scan outputs exist only in the layout, so both sides leave them out
cd "$work"
gatesyn ref --top "$TOP" -G "LANES=$LANES" $libs --remove-port scan_out --findings in/findings.txt -o in/ref.v $rtl
perl -0pe 's/(module\s+\w+\s*\([^;]*?),\s*scan_out\b/$1/s; s/^(\s*)output(\s+\[15:0\]\s+scan_out;)/$1wire$2/m' \
  "$netlist" > in/layout.v
cp -r "$build/synth/stages" in/stages

# The register record of the stages pairs every register with the flop that synthesis made. Without
# a partner for a spare flop the ladder leaves the points that read it open, and the search that
# follows finds no relation, so each such line names the spare instead.
for pair in "$@"; do
  register=${pair%%=*}
  instance=${pair#*=}
  if [ -z "$register" ] || [ -z "$instance" ] || [ "$register" = "$pair" ]; then
    echo "equivalence: $pair is no REGISTER=INSTANCE"; exit 2
  fi
  if ! awk -v name="$instance" '$2 == name || $2 == "\\" name { found = 1 } END { exit !found }' in/layout.v; then
    echo "equivalence: the netlist has no instance $instance"; exit 2
  fi
  awk -F '\t' -v OFS='\t' -v register="$register" -v instance="$instance" \
    '$1 == register && $2 == "kept" { $3 = instance; found++ } { print } END { exit found != 1 }' \
    in/stages/ladder.txt > in/ladder.txt \
    || { echo "equivalence: the register record has no single kept line for $register"; exit 2; }
  mv in/ladder.txt in/stages/ladder.txt
  echo "equivalence: $register is paired with $instance"
done

golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' in/findings.txt; then
  golden_x=dont_care
  echo "equivalence: the RTL holds x values, see in/findings.txt; golden_x is dont_care"
fi

cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/layout.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$quoted]
mode: replace
reset: {rst_core_n: 0, rst_ctrl_n: 0}
reset_cycles: 4
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_ctrl']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 2100
report_json: report.json
log_file: equiv.log
JOB

eqcheck --config job.yaml
