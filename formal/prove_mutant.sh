#!/usr/bin/env bash
# Equivalence proof of one mutant

set -u

if [ $# -lt 5 ]; then
    echo "usage: $0 NAME equal|differ PATCH BUILD RTL [FILE...]" >&2
    exit 2
fi
name=$1
expect=$2
patch_file=$(readlink -f "$3")
build=$4
rtl=$5
shift 5

proof_dir=$(dirname "$patch_file")
mutant=$(basename "$patch_file" .patch)
run=$build/$(basename "$proof_dir")/$mutant
yosys=${YOSYS:-yosys}
sby=${SBY:-sby}

# Set up the run folder. The proof folder holds the patch, miter.ys and
# prove.sby, and miter.ys reads original.sv, mutant.sv and the other files.
rm -rf "$run"
mkdir -p "$run"
for file in "$@"; do
    cp "$file" "$run/" || { echo "$name: FAIL, cannot copy $file"; exit 1; }
done
cp "$rtl" "$run/original.sv"
cp "$proof_dir/miter.ys" "$proof_dir/prove.sby" "$run/"

# Apply the mutant
if ! (cd "$run" && patch --quiet --fuzz=0 -o mutant.sv original.sv "$patch_file"); then
    echo "$name: FAIL, $mutant.patch does not apply to $rtl"
    exit 1
fi

# Build the miter
echo "$name: building the miter of $rtl and $mutant.patch"
if ! (cd "$run" && TMPDIR=/tmp "$yosys" -q -l miter.log miter.ys); then
    echo "$name: FAIL, yosys could not build the miter, see $run/miter.log"
    exit 1
fi

# Prove
echo "$name: proving every output equal for all time ($(sed -n '/^\[engines\]/{n;p}' "$run/prove.sby"))"
start=$(date +%s)
(cd "$run" && "$sby" -f prove.sby > sby.log 2>&1)
status=$?
grep -h "summary:" "$run/sby.log" | sed 's/^.*summary: */    /'
echo "$name: sby exit $status after $(( $(date +%s) - start )) s"

# Judge the verdict, where "equal" needs a proof and "differ" a counterexample.
# A timeout, an undecided engine or a tool error fails either way.
case $expect in
    equal)
        if [ $status -ne 0 ] || ! grep -q "DONE (PASS" "$run/sby.log"; then
            echo "$name: FAIL, $mutant is not proved equivalent, see $run/sby.log"
            exit 1
        fi
        echo "$name: PASS, $mutant changes no output"
        ;;
    differ)
        if [ $status -eq 0 ] || ! grep -q "DONE (FAIL" "$run/sby.log" \
            || ! grep -q "counterexample trace" "$run/sby.log"; then
            echo "$name: FAIL, no counterexample for the observable mutant $mutant, see $run/sby.log"
            exit 1
        fi
        echo "$name: PASS, the proof fails on the observable mutant $mutant, as it must"
        ;;
    *)
        echo "$name: unknown verdict '$expect'" >&2
        exit 2
        ;;
esac
