#!/bin/sh
PYTHON=${PYTHON:-python3}
CASES=tests/cases
passed=0
failed=0

expect() {
  want=$1
  text=$2
  shift 2
  output=$("$@" 2>&1)
  status=$?
  if [ "$want" = pass ] && [ $status -eq 0 ]; then
    passed=$((passed + 1))
    echo "clean    $*"
  elif [ "$want" = fail ] && [ $status -ne 0 ] && printf '%s\n' "$output" | grep -q -F -- "$text"; then
    passed=$((passed + 1))
    echo "caught   $* ($text)"
  else
    failed=$((failed + 1))
    echo "MISSED   $* (wanted $want: $text)"
    printf '%s\n' "$output" | grep -v '^ok ' | tail -5
  fi
}

# CASES
# A bad case must fail with the line given here, a good one must pass.
expect fail "is not within 1.0 of 50.0%" $PYTHON scripts/check_utilisation.py $CASES/utilisation_over.def --target 50
expect fail "over 32.0%" $PYTHON scripts/check_slvt.py $CASES/slvt_heavy.v
expect pass "" $PYTHON scripts/check_floorplan.py $CASES/floorplan_good.def
expect fail "FAIL north edge order" $PYTHON scripts/check_floorplan.py $CASES/floorplan_pin_order.def
expect fail "FAIL pins only on the north and west edges" $PYTHON scripts/check_floorplan.py $CASES/floorplan_east_pin.def
expect fail "FAIL read data at the north end of every macro" $PYTHON scripts/check_floorplan.py $CASES/floorplan_way_orient.def
expect fail "FAIL no cell within" $PYTHON scripts/check_floorplan.py $CASES/floorplan_keepout.def
expect fail "is no synchroniser first stage" $PYTHON scripts/check_floorplan.py $CASES/floorplan_chain_end.def
expect fail "FAIL chain 1 on one clock" $PYTHON scripts/check_floorplan.py $CASES/floorplan_chain_domain.def
expect fail "flops (at most 500)" $PYTHON scripts/check_floorplan.py $CASES/floorplan_chain_long.def
expect fail "FAIL nothing drawn above M7" $PYTHON scripts/check_floorplan.py $CASES/floorplan_m8.def
expect fail "does not exist" $PYTHON scripts/check_floorplan.py $CASES/missing.def

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
