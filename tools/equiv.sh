#!/bin/bash
set -euo pipefail
step=$1
level=$2
for file in "${@:4}"; do
    if [ ! -f "$file" ]; then
        echo "equiv.sh: no $file" >&2
        exit 4
    fi
done
synth=$(realpath "$4")
netlist=${5:+$(realpath "$5")}
root=$PWD
libs=()
for lib in $LIB_FILES; do
    path=$(realpath -e "$lib") || exit 4
    libs+=("$path")
done

# eqcheck refuses a path through a symbolic link and inputs in the folder it
# runs in, so it runs in the resolved folder and reads from eq/.
mkdir -p "$3/eq"
dir=$(realpath "$3")
cd "$dir"

list() {
    local items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}

constants() {
    local items=()
    for item in "$@"; do
        items+=("${item%%=*}: ${item#*=}")
    done
    local IFS=,
    echo "{${items[*]}}"
}

cut_args=()
for port in $CUT; do
    cut_args+=(--output-to-wire "$port")
done
tie_args=()
for pin in ${TIE:-}; do
    tie_args+=(--tie "$pin")
done
drop_args=()
if [ -n "${DROP:-}" ]; then
    drop_args=(--drop-registers "$DROP")
fi

# RTL AGAINST THE SYNTHESIZED NETLIST
# The stages of synthesis guide the search. Where the reference's findings
# name an x, as a read past the end of an array gives, the netlist may hold
# any value in its place.
if [ "$step" = rtl ]; then
    rtl=()
    for file in $RTL_FILES; do
        rtl+=("$root/$file")
    done
    ref_args=()
    for lib in "${libs[@]}"; do
        ref_args+=(--lib "$lib")
    done
    for port in $CUT; do
        ref_args+=(--remove-port "$port")
    done
    if [ ! -f stages/hints.lec ]; then
        echo "equiv.sh: $dir/stages holds no stages of synthesis" >&2
        exit 4
    fi
    $GATESYN ref --top "$level" "${ref_args[@]}" --threads "$THREADS" \
        --findings eq/findings.txt -o eq/ref.v "${rtl[@]}" > eq/ref.log 2>&1 \
        || { tail -20 eq/ref.log; exit 4; }
    if grep -q '^stop ' eq/findings.txt; then
        grep '^stop ' eq/findings.txt
        exit 4
    fi
    golden_x=free
    if grep -Eq '^(x|undriven|full_case|parallel_case) ' eq/findings.txt; then
        golden_x=dont_care
    fi
    python3 "$root/scripts/netlist_edit.py" "$synth" eq/synth.v --top "$level" "${cut_args[@]}" || exit 4
    cat > eq/rtl.yaml <<EOF
input_paths:
  - ['eq/ref.v', 'eq/ref.v.boxes']
  - ['eq/synth.v', 'eq/ref.v.boxes']
verilog_design1_top: $level
verilog_design2_top: $level
liberty_files: $(list "${libs[@]}")
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(list $CLOCKS)
control_rule: off
constants: $(constants $HOLD)
hints: ['stages']
threads: $THREADS
budget_wall_s: $BUDGET_S
report_json: eq/rtl.json
log_file: eq/rtl.log
EOF
    job=eq/rtl.yaml

# SYNTHESIZED AGAINST THE LAST NETLIST
# Layout keeps every register under its name, so the two netlists are
# compared register by register.
elif [ "$step" = netlist ]; then
    python3 "$root/scripts/netlist_edit.py" "$synth" eq/golden.v --top "$level" "${cut_args[@]}" \
        "${tie_args[@]}" || exit 4
    python3 "$root/scripts/netlist_edit.py" "$netlist" eq/netlist.v --top "$level" "${cut_args[@]}" \
        "${tie_args[@]}" "${drop_args[@]}" || exit 4
    cat > eq/netlist.yaml <<EOF
input_paths: ['eq/golden.v', 'eq/netlist.v']
verilog_design1_top: $level
verilog_design2_top: $level
liberty_files: $(list "${libs[@]}")
registers: paired
clock: $(list $CLOCKS)
control_rule: off
constants: $(constants $HOLD)
threads: $THREADS
budget_wall_s: $BUDGET_S
report_json: eq/netlist.json
log_file: eq/netlist.log
EOF
    job=eq/netlist.yaml
else
    echo "equiv.sh: unknown step $step" >&2
    exit 4
fi

start=$(date +%s)
status=0
$EQCHECK --config $job > ${job%.yaml}_run.txt 2>&1 || status=$?
if ! grep -q 'Verdict:' ${job%.yaml}_run.txt; then
    tail -20 ${job%.yaml}_run.txt
fi
grep -E 'Verdict:|Found difference for' ${job%.yaml}_run.txt | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' \
    | head -20 || true
echo "$step check of $level: exit $status, $(( $(date +%s) - start )) s"

# Exit 1 stands for a difference only when the checker says so.
if [ $status -eq 1 ] && ! grep -q 'Verdict: NOT-EQUIVALENT' ${job%.yaml}_run.txt; then
    exit 5
fi
exit $status
