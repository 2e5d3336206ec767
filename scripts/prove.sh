#!/usr/bin/env bash
# Unbounded proofs behind the surviving mutants, the window adders and the
# lane's forward and inverse ranges, with the open formal tools
#   scripts/prove.sh PROOF           job_decision, estimate_discard, wiener_staging,
#                                    pass2_jobs, pass2_estimates, staging_reads,
#                                    step_hits, lane_range or inverse_range
#   scripts/prove.sh PROOF PATCH     PATCH as the mutant of a two-copy proof, or on
#                                    the RTL of the other proofs
set -euo pipefail
cd "$(dirname "$0")/.."

proof=${1:-}
patch=${2:-}
mutant=
fault=
ranges=()
case $proof in
    job_decision)
        sources=(dnr_sram.v dnr_line_buffer.v)
        mutant=${patch:-tests/proofs/decide_any_phase.patch}
        harness=(tests/proofs/job_decision.sv)
        ;;
    estimate_discard)
        sources=(dnr_sram.v dnr_divider.v dnr_schedule.v dnr_aggregate.v)
        mutant=${patch:-tests/proofs/discard_reset_16.patch}
        harness=(tests/proofs/estimate_discard.sv)
        ;;
    wiener_staging)
        sources=(dnr_lane.v dnr_coef_rf.v dnr_schedule.v dnr_noise_level.v dnr_gain.v dnr_core.v)
        fault=$patch
        harness=(tb/dnr_invariants.sv tests/proofs/wiener_staging.sv)
        ;;
    pass2_jobs)
        sources=(dnr_input.v dnr_config.v dnr_sram.v dnr_line_buffer.v)
        fault=$patch
        harness=(tests/proofs/pass2_contract.v tests/proofs/job_contract.v tests/proofs/pass2_jobs.sv)
        ;;
    pass2_estimates)
        sources=(dnr_lane.v dnr_coef_rf.v dnr_schedule.v dnr_noise_level.v dnr_gain.v dnr_core.v)
        fault=$patch
        harness=(tests/proofs/job_contract.v tests/proofs/pass2_contract.v tests/proofs/pass2_estimates.sv)
        ;;
    staging_reads)
        sources=(dnr_sram.v dnr_divider.v dnr_aggregate.v)
        fault=$patch
        harness=(tests/proofs/pass2_contract.v tests/proofs/staging_reads.sv)
        ;;
    step_hits)
        sources=(dnr_lane.v dnr_coef_rf.v dnr_schedule.v dnr_noise_level.v dnr_gain.v dnr_core.v
                 dnr_sram.v dnr_divider.v dnr_aggregate.v)
        fault=$patch
        harness=(tests/proofs/job_contract.v tests/proofs/step_hits.sv)
        ;;
    lane_range)
        sources=(dnr_lane.v)
        fault=$patch
        ranges=(scripts/lane_range.py lane_bounds.vh)
        harness=(tests/proofs/lane_range.sv)
        ;;
    inverse_range)
        sources=(dnr_lane.v)
        fault=$patch
        ranges=(scripts/inverse_range.py inverse_bounds.vh)
        harness=(tests/proofs/inverse_range.sv)
        ;;
    *)
        echo "PROOF FAIL: no proof named '$proof'"
        exit 1
        ;;
esac

label=$proof${patch:+-$(basename "${patch%.*}")}
work=${CHECK_WORK:-build/checks}/proofs/$label
rm -rf "$work"
mkdir -p "$work/src"
for file in $mutant $fault; do
    [[ -s $file ]] || { echo "PROOF FAIL: $file is missing"; exit 1; }
done

# RTL, with the clock gates as enables
mkdir -p "$work/original" "$work/mutated"
cp -r rtl "$work/original/"
[[ -z $fault ]] || patch -s -p1 -d "$work/original" < "$fault"
python3 scripts/clock_gates.py "$work/original/rtl" "$work/src" "${sources[@]}"
cp rtl/*.vh "$work/src/"
files=("${sources[@]}")

# Ranges of the lane, computed from the RTL as it is checked in, so that a
# fault is held to the ranges of the design and not to its own
if [[ ${#ranges[@]} -gt 0 ]]; then
    python3 "${ranges[0]}" --bounds "$work/src/${ranges[1]}" > "$work/ranges.log" 2>&1 ||
        { echo "PROOF FAIL: no ranges from ${ranges[0]}, see $work/ranges.log"; exit 1; }
fi

# The mutant: the one file that the patch changes, with its module renamed
if [[ -n $mutant ]]; then
    cp -r rtl "$work/mutated/"
    patch -s -p1 -d "$work/mutated" < "$mutant"
    changed=$(sed -n 's|^+++ b/rtl/||p' "$mutant")
    [[ $(wc -w <<< "$changed") -eq 1 ]] || { echo "PROOF FAIL: $mutant must change one file"; exit 1; }
    module=${changed%.v}
    python3 scripts/clock_gates.py "$work/mutated/rtl" "$work/mutated_gated" "$changed"
    sed "s/^module $module\\b/module ${module}_mutant/" "$work/mutated_gated/$changed" > "$work/src/mutant.v"
    grep -q "^module ${module}_mutant" "$work/src/mutant.v" || { echo "PROOF FAIL: no module $module in $changed"; exit 1; }
    files+=(mutant.v)
fi
cp tests/proofs/formal_models.v "${harness[@]}" "$work/src/"
for file in "${harness[@]}"; do
    files+=("$(basename "$file")")
done

# Undefined constants are read as 0 in both copies. The property directed
# reachability search does not take the same course from run to run on the
# same model, and its run time has a long tail, so three searches with
# different SAT seeds run side by side and the first to decide ends the
# proof. The solver has 30 minutes, and a proof that runs out of time fails.
{
    printf '[options]\nmode prove\ntimeout 1800\n\n[engines]\n'
    printf 'abc pdr\nabc pdr -S 1\nabc pdr -S 2\n\n[script]\n'
    echo "read_verilog -formal formal_models.v"
    echo "read_slang --top $proof ${files[*]}"
    printf 'hierarchy -top %s\nmemory -nomap\nmemory_map\nsetundef -zero\n\n[files]\n' "$proof"
    for file in formal_models.v "${files[@]}" $(cd "$work/src" && ls *.vh); do
        echo "src/$file"
    done
} > "$work/$proof.sby"

status=0
(cd "$work" && sby -f "$proof.sby") > "$work/prove.log" 2>&1 || status=$?
result=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$work/prove.log" | tail -1)
grep "failed assertion" "$work/prove.log" | sed 's/^.*summary: *//' || true
if [[ $status -eq 0 && $result == PASS ]]; then
    echo "PROOF $proof PASS${patch:+ with $patch}"
    exit 0
fi
echo "PROOF $proof FAIL${patch:+ with $patch}: ${result:-no result}, see $work/prove.log"
exit 1
