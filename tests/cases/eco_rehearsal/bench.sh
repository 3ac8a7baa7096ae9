#!/usr/bin/env bash
# PAWS strike rehearsal bench

set -u

cd "$(dirname "$0")/../../.."
root=$PWD
case_dir=$root/tests/cases/eco_rehearsal
work=$root/build/eco_rehearsal/bench
tree=$work/tree
eco=$work/eco

# Copy what the bench reads into a scratch tree
echo "rehearsal bench: copying the sources to ${tree#$root/}"
rm -rf "$tree" "$eco"
mkdir -p "$tree" "$eco"
cp -r rtl model tb tests designs tools macros "$tree"/
cp -r rtl "$eco"/

# Apply the variant to the model and the testbench of the copy
for name in model bench run; do
  echo "rehearsal bench: applying $name.patch"
  if ! patch -d "$tree" -p1 -s --no-backup-if-mismatch < "$case_dir/$name.patch"; then
    echo "FAIL rehearsal bench: $name.patch does not apply"
    exit 1
  fi
done

# Keep the variant's RTL in a folder of its own, read through --rtl-from
echo "rehearsal bench: applying rtl.patch in ${eco#$root/}"
if ! patch -d "$eco" -p1 -s --no-backup-if-mismatch < "$case_dir/rtl.patch"; then
  echo "FAIL rehearsal bench: rtl.patch does not apply"
  exit 1
fi

status=0

# Run paws_strike on the released RTL, which must fail
echo "rehearsal bench: paws_strike on the released RTL, expected to fail"
"$tree/tests/bench/run.sh" --jobs 4 --only paws_strike | sed 's/^/  /'
log=$tree/build/tb/rtl/tcpnorm_tb.paws_strike.log
summary=$tree/build/tb/rtl/summary.txt
# Count only a mismatch against the model as a catch. A scenario or bench
# error means that the model and the stimulus disagree, which proves nothing
# about the RTL.
if grep -q "^FAIL .*test=paws_strike" "$summary" 2>/dev/null &&
   grep -q "ERROR header mismatch" "$log" &&
   ! grep -q "ERROR scenario error\|ERROR bench error\|ERROR model error" "$log"; then
  echo "rehearsal bench: released RTL fails paws_strike as it must ($(grep -m1 "^[0-9]* errors" "$log")), first:"
  grep -m1 "ERROR header mismatch" "$log" | cut -c1-200 | sed 's/^/  /'
else
  echo "FAIL rehearsal bench: paws_strike did not fail on the released RTL with a header mismatch"
  status=1
fi

# Run every bench run on the variant's RTL, which must all pass
echo "rehearsal bench: every run on the variant's RTL, expected to pass"
"$tree/tests/bench/run.sh" --jobs 4 --rtl-from "$eco" | sed 's/^/  /'
rc=${PIPESTATUS[0]}
summary=$tree/build/tb/rtl_from/summary.txt
if [ "$rc" -eq 0 ] && grep -q "^PASS .*test=paws_strike" "$summary" &&
   ! grep -q "^FAIL" "$summary"; then
  echo "rehearsal bench: variant RTL passes all $(grep -c "^PASS" "$summary") runs"
else
  echo "FAIL rehearsal bench: $(grep -c "^FAIL" "$summary" 2>/dev/null) runs fail on the variant's RTL"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "PASS rehearsal bench"
else
  echo "FAIL rehearsal bench"
fi
exit $status
