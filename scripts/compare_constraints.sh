#!/bin/bash
# Compare the constraints of a commit with the checkout's, as the timer holds them
#
#   scripts/compare_constraints.sh REV BUILD_FOLDER...
#
# For each build folder (each with a final.odb) and each mode (func, shift, flow), flow/write_constraints.tcl
# writes flow/lfr_engine.sdc of commit REV and the checkout's with write_sdc, and the two are compared
# line by line, with the worst slacks that they give without parasitics. Then the speed grade's
# constraints (CORE_PERIOD=10.0) are compared with the checkout's on the first folder, to show where
# the grade differs. The outputs go to build/compare_constraints. Exits 1 if any base pair differs or
# any run fails.

set -u
rev=$1
shift
out=build/compare_constraints
mkdir -p $out
git show "$rev:flow/lfr_engine.sdc" > $out/lfr_engine_$rev.sdc || exit 1
status=0
write() { # folder mode sdc output [CORE_PERIOD]
  env BUILD_DIR=$1 STAGE=final MODE=$2 SDC_FILE=$3 SDC_OUT=$4 ${5:+CORE_PERIOD=$5} \
    openroad -no_init -no_splash -exit -threads 1 flow/write_constraints.tcl > $4.log 2>&1 \
    || { echo "FAILED: $4, see $4.log"; status=1; }
}
for folder in "$@"; do
  name=$(basename $folder)
  for mode in func shift flow; do
    write $folder $mode $out/lfr_engine_$rev.sdc $out/${name}_${mode}_$rev.sdc
    write $folder $mode flow/lfr_engine.sdc $out/${name}_${mode}_checkout.sdc
    if cmp -s $out/${name}_${mode}_$rev.sdc $out/${name}_${mode}_checkout.sdc; then
      echo "$name $mode: identical to $rev ($(wc -l < $out/${name}_${mode}_checkout.sdc) lines)"
    else
      echo "$name $mode: DIFFERS from $rev"
      status=1
    fi
  done
done
first=$(basename $1)
for mode in func shift; do
  write $1 $mode flow/lfr_engine.sdc $out/${first}_${mode}_grade_fast.sdc 10.0
  diff $out/${first}_${mode}_checkout.sdc $out/${first}_${mode}_grade_fast.sdc > $out/${first}_${mode}_grade_fast.diff
  echo "grade fast $mode: $(grep -c '^>' $out/${first}_${mode}_grade_fast.diff) lines differ from the base's, in $out/${first}_${mode}_grade_fast.diff"
done
exit $status
