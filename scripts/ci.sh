#!/bin/bash
# Landing checks
set -euo pipefail

cores="${NUM_CORES:-8}"
out=build/ci
rm -rf "$out"
mkdir -p "$out"

# judge the bench, the design, the mutants and coverage of each level
for level in txpwm txpwm_tile; do
  echo "== signoff function checks of $level"
  signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage --out "$out/$level" -j "$cores" | tee "$out/$level.log"
  tail -1 "$out/$level.log" | grep -q '^SIGNOFF PARTIAL' || { echo "CI FAIL: function checks of $level"; exit 1; }
done

# run the reference model's own tests
echo "== reference model"
python3 model/test_model.py | tee "$out/model.log"
tail -1 "$out/model.log" | grep -q '^PASS$' || { echo "CI FAIL: reference model"; exit 1; }

# see each own check's verdict follow its exit and signoff/pending, and the bench ratio checks tell their cases
echo "== own check verdicts"
bash scripts/test_pending.sh | tee "$out/pending_test.log"
tail -1 "$out/pending_test.log" | grep -q '^Pending test: every verdict as expected$' || { echo "CI FAIL: own check verdicts"; exit 1; }
bash scripts/test_bench_ratio.sh | tee "$out/bench_ratio_test.log"
tail -1 "$out/bench_ratio_test.log" | grep -q '^Bench ratio test: every case caught$' || { echo "CI FAIL: bench ratio checks"; exit 1; }

# check that each configuration register group loads in the cycle in which its write is answered
echo "== register file load check"
make --no-print-directory regfile-check | tee "$out/regfile_check.log"
grep -q '^REGFILE CHECK PASS' "$out/regfile_check.log" || { echo "CI FAIL: register file load check"; exit 1; }

# prove the level search's ready time, and see the proof fail without its pulse-width assumption
echo "== formal proof"
make --no-print-directory formal | tee "$out/formal.log"

# place the tile and hold it to its constraints, floorplan and scan targets
echo "== tile flow through placement"
make --no-print-directory NUM_CORES="$cores" ci-place
FLOORPLAN_DB=build/txpwm_tile/3_dpl.odb openroad -exit -no_init scripts/check_floorplan.tcl | tee "$out/floorplan_tile.log"
bash scripts/test_check_floorplan.sh | tee "$out/floorplan_test.log"

# report each lane stage's use of the period at placement
STAGE_DB=build/txpwm_tile/3_dpl.odb openroad -exit -no_init scripts/stage_balance.tcl | tee "$out/stage_balance.log"

# judge the constraints early on the placed tile and on the synthesized top
echo "== early constraint checks"
signoff run signoff/txpwm_tile.toml --early build/txpwm_tile/3_dpl.odb --out "$out/early_tile" -j "$cores" | tee "$out/early_tile.log"
tail -1 "$out/early_tile.log" | grep -q '^SIGNOFF PARTIAL' || { echo "CI FAIL: early checks of txpwm_tile"; exit 1; }
make --no-print-directory NUM_CORES="$cores" TILE_VIEW_SOURCE=3_dpl top-synth tile-abstract
signoff run signoff/txpwm.toml --early build/txpwm/1_synth.v --out "$out/early_top" -j "$cores" | tee "$out/early_top.log"
tail -1 "$out/early_top.log" | grep -q '^SIGNOFF PARTIAL' || { echo "CI FAIL: early checks of txpwm"; exit 1; }

echo "CI PASS"
