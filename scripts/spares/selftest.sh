#!/usr/bin/env bash
# Self-test of the spare check on the small cases in tests/cases/spares
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
check="python3 $root/scripts/spares/check_spares.py"
cases=$root/tests/cases/spares
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

pass() { printf 'PASS %s\n' "$1"; }
fail() { printf 'FAIL %s: %s\n' "$1" "$2"; failures=$((failures + 1)); }

# cell LEFs, read where the platform keeps them
lef_folder=${FLOW_HOME:-}/platforms/asap7/lef
lefs=()
for vt in R L SL; do
    lef=$lef_folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
    if [ ! -f "$lef" ]; then
        echo "FAIL setup: no LEF $lef (is FLOW_HOME set?)"
        exit 1
    fi
    lefs+=(--lef "$lef")
done

# run_case NAME EXIT MESSAGE ARGUMENTS...: the run must exit with EXIT and print MESSAGE
run_case() {
    local name=$1 expected=$2 message=$3
    shift 3
    local log=$work/$name.log
    $check "$@" >"$log" 2>&1
    local status=$?
    if [ "$status" -ne "$expected" ]; then
        fail "$name" "exit $status, expected $expected ($(grep -m1 -E '^[a-z ]+: |error' "$log"))"
    elif [ -n "$message" ] && ! grep -qF -- "$message" "$log"; then
        fail "$name" "exit $status, but no '$message'"
    else
        pass "$name (exit $status)"
    fi
}

common=(--level top "${lefs[@]}" --recipe "$cases/recipe.csv")
plan=(--plan "$cases/plan.csv")

# good case
run_case good 0 "spare check PASS" "${common[@]}" "${plan[@]}" --def "$cases/good.def"

# one fault each
while IFS='|' read -r name file expected message; do
    run_case "$name" "$expected" "$message" "${common[@]}" "${plan[@]}" --def "$cases/$file"
done <<'EOF'
floating_input|bad_floating_input.def|1|floating input: eco_spare_c02_aoi21_1 (cluster c02) pin B is on no net
not_tied|bad_not_tied.def|1|not tied: eco_spare_c01_or2_1 (cluster c01) pin B is on net d_in
output_connected|bad_output_connected.def|1|output connected: eco_spare_c01_nand2_1 (cluster c01) pin Y is on net n3
missing_member|bad_missing_member.def|1|missing: eco_spare_c02_xor2_1 (cluster c02
too_far|bad_too_far.def|1|too far: 1 cell more than 40 um from a complete cluster, the worst is u_and at 47.358 um
scan_chain|bad_scan_chain.def|1|spare flop in a scan chain: eco_spare_c01_flop_1 (cluster c01) pin SI on net q1: u_chain[0].u_ff QN
clock_tree|bad_clock_tree.def|1|spare flop on the clock tree: eco_spare_c02_flop_1 (cluster c02) pin CLK on net clk_buf: the net is USE CLOCK
tie_overloaded|bad_tie_overloaded.def|1|tie overloaded: eco_spare_c01_tie_1 (cluster c01) pin L drives 9 inputs
wrong_cell|bad_wrong_cell.def|1|wrong cell: eco_spare_c01_nand2_2 (cluster c01) is a NAND2xp5_ASAP7_75t_L
unplanned_spare|bad_unplanned_spare.def|1|unplanned spare: eco_spare_c01_inv2_3
cluster_spread|bad_cluster_spread.def|1|cluster spread: eco_spare_c01_hold_1 (cluster c01) is 13.095 um
no_spares|bad_no_spares.def|1|no spare cells: the DEF holds no eco_spare_ instance
unparsable_component|bad_unparsable_component.def|2|cannot parse component: - u_inv1
unparsable_net|bad_unparsable_net.def|2|cannot parse NETS connection: - n1
EOF

# faults in the other inputs
run_case missing_cluster 1 "missing cluster: c03: none of its 26 cells" \
    "${common[@]}" --plan "$cases/plan_extra_cluster.csv" --def "$cases/good.def"
run_case empty_plan 2 "empty plan" "${common[@]}" --plan "$cases/plan_empty.csv" --def "$cases/good.def"
run_case unknown_role 2 "role 'nand_2' unknown" \
    --level top "${lefs[@]}" --recipe "$cases/recipe_bad_role.csv" "${plan[@]}" --def "$cases/good.def"
run_case missing_lef_master 2 "cell INVx2_ASAP7_75t_L is in no LEF" \
    --level top "${lefs[@]:0:2}" --recipe "$cases/recipe.csv" "${plan[@]}" --def "$cases/good.def"
run_case cell_lef_left_out 2 "master BUFx2_ASAP7_75t_SL is in no LEF" \
    --level top "${lefs[@]:0:4}" --recipe "$cases/recipe.csv" "${plan[@]}" --def "$cases/bad_cell_lef_left_out.def"
run_case missing_def 2 "No such file" "${common[@]}" "${plan[@]}" --def "$cases/absent.def"

# spare list: each copy in the block's frame, and the top in its own
partition_list=$work/partition_list.csv
run_case partition_list 0 "spare list" --level partition "${lefs[@]}" --recipe "$cases/recipe.csv" "${plan[@]}" \
    --def "$cases/good.def" --block-def "$cases/block.def" --copies 'u_partition*' --list "$partition_list"
top_list=$work/top_list.csv
run_case top_list 0 "spare list" "${common[@]}" "${plan[@]}" --def "$cases/good.def" --list "$top_list"
rows=$( (cat "$partition_list" "$top_list" 2>/dev/null) | grep -c '^[pt][a-z]*,eco_spare_')
if [ "$rows" -ne 156 ]; then
    fail list_rows "$rows rows, expected 104 for the partition's two copies and 52 for the top"
else
    pass "list_rows ($rows)"
fi
missing_rows=$(grep -v '^#' "$cases/expected_rows.csv" | grep -vxF -f "$partition_list" -f "$top_list" 2>/dev/null)
if [ -n "$missing_rows" ]; then
    fail list_values "rows not in the lists: $missing_rows"
else
    pass list_values
fi

# a failed run leaves no list behind
stale=$work/stale_list.csv
echo "old" >"$stale"
run_case stale_list 1 "floating input" "${common[@]}" "${plan[@]}" --def "$cases/bad_floating_input.def" \
    --list "$stale"
if [ -e "$stale" ]; then
    fail stale_list_removed "the old list is still there"
else
    pass stale_list_removed
fi

if [ "$failures" -ne 0 ]; then
    echo "spare check self-test: $failures failed"
    exit 1
fi
echo "spare check self-test: all passed"
