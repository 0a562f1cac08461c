#!/bin/sh
# tools/eco1_proof.sh WORK RTL_ROOT NETLIST STAGES: proves that every run of NETLIST after a reset of
# both clock domains is a run of the RTL files of $RTL under RTL_ROOT. Exit 0 when proved, 1 when a
# difference is found, 2 for any other end; the verdict lines go to WORK/verdict.txt.
set -e

# a step that fails before the checker's verdict is no answer, never a difference
ran=
trap '[ -n "$ran" ] || exit 2' EXIT
work=$(realpath -m "$1")
root=$(realpath "$2")
netlist=$(realpath "$3")
stages=$(realpath "$4")
rm -rf "$work"
mkdir -p "$work/in"

libs=""
quoted=""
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

cd "$work"
gatesyn ref --top "$TOP" -G "LANES=$LANES" $libs --findings in/findings.txt -o in/ref.v $rtl > ref.log 2>&1 \
  || { tail -20 ref.log; exit 2; }
cp "$netlist" in/netlist.v
cp -r "$stages" in/stages

# an x of the RTL (a read past the end of an array) lets any value pass, as in the layout's proof
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' in/findings.txt; then
  golden_x=dont_care
fi

# The RTL may hold a register that the netlist lacks. It is the golden side, whose power-up the
# checker chooses, and both sides start from the reset; a register of the candidate without a
# partner is left undecided by this checker.
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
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
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 2100
report_json: report.json
log_file: proof.log
JOB

status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h -E 'Verdict|difference|diagnosis' eqcheck.out proof.log > verdict.txt 2>/dev/null || tail -5 eqcheck.out > verdict.txt
ran=1

# the exit status counts only with the verdict line that goes with it
case $status in
  0) grep -q 'Verdict: EQUIVALENT (exit 0)' verdict.txt && exit 0 ;;
  1) grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' verdict.txt && exit 1 ;;
esac
exit 2
