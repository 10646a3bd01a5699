#!/bin/sh
set -eu

usage() {
    echo "usage: tools/check_sim.sh WORK_DIR TOP MARKER [-n NETLIST] [-f ARGS_FILE] SOURCE..." >&2
    exit 2
}

[ $# -ge 3 ] || usage
work=$1
top=$2
marker=$3
shift 3

: "${POPPY:=poppy}"
: "${CHECK_THREADS:=4}"
: "${CHECK_SEED:=1}"
: "${CHECK_TIMEOUT:=900}"
: "${CELL_MODELS:?CELL_MODELS names the folder of the kit's cell models}"

mkdir -p "$work"
files=$work/files.f
log=$work/sim.log
: > "$files"
netlists=0

# the kit has models of RVT cells only, so netlists are simulated from copies
# with every cell renamed to its RVT twin, which has the same function
while [ $# -gt 0 ]; do
    case $1 in
        -n)
            [ $# -ge 2 ] || usage
            [ -s "$2" ] || { echo "$marker FAIL: no netlist $2"; exit 1; }
            netlists=$((netlists + 1))
            copy=$work/netlist$netlists.v
            sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$2" > "$copy"
            echo "$copy" >> "$files"
            shift 2
            ;;
        -f)
            [ $# -ge 2 ] || usage
            [ -s "$2" ] || { echo "$marker FAIL: no argument file $2"; exit 1; }
            echo "-f $2" >> "$files"
            shift 2
            ;;
        *)
            [ -s "$1" ] || { echo "$marker FAIL: no source $1"; exit 1; }
            echo "$1" >> "$files"
            shift
            ;;
    esac
done

# cell models
models=$CELL_MODELS/asap7sc7p5t_SEQ_RVT_TT_220101.v
options=""
if [ $netlists -gt 0 ]; then
    models=$(ls "$CELL_MODELS"/asap7sc7p5t_*_RVT_TT_*.v "$CELL_MODELS"/empty.v)
    options=-nospecify
fi
for model in $models; do
    [ -s "$model" ] || { echo "$marker FAIL: no cell model $model"; exit 1; }
done
echo "$models" | cat - "$files" > "$files.new" && mv "$files.new" "$files"

# run
status=0
timeout "$CHECK_TIMEOUT" "$POPPY" sim -f "$files" --top "$top" --seed "$CHECK_SEED" \
    --threads "$CHECK_THREADS" --build-threads "$CHECK_THREADS" --timescale 1ns/1ps $options \
    > "$log" 2>&1 || status=$?

# verdict: only the bench's own pass line after a clean exit passes
grep -E "^$marker (PASS|FAIL)" "$log" || true
if [ $status -eq 124 ]; then
    echo "$marker FAIL: no end after $CHECK_TIMEOUT s, see $log"
    exit 1
fi
if [ $status -ne 0 ] || grep -q "^$marker FAIL" "$log" || ! grep -q "^$marker PASS" "$log"; then
    [ $status -eq 0 ] || grep -E -i "error|fatal" "$log" | grep -v "^$marker" | head -5
    echo "$marker FAIL: simulation exit $status, see $log"
    exit 1
fi
