#!/usr/bin/env bash
set -euo pipefail

netlist=$1
hints=$2
work=$3
shift 3

platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
threads=${THREADS:-4}
budget=${EQCHECK_BUDGET_S:-1800}
here=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses paths through links and inputs beside its job
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/result"
mkdir -p "$work/in"

# libraries, macros last
libs=()
for vt in L R SL; do
  libs+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
  for group in INVBUF_%_SS_nldm_220122 SIMPLE_%_SS_nldm_211120 AO_%_SS_nldm_211120 OA_%_SS_nldm_211120; do
    libs+=("$platform/lib/NLDM/asap7sc7p5t_${group/\%/${vt}VT}.lib.gz")
  done
done
libs+=("$platform/lib/NLDM/fakeram_256x128.lib" "$platform/lib/NLDM/fakeregfile_64x64.lib")
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# reference without the scan outputs, which only the layout drives
gatesyn ref --top wgu "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@"

# candidate with scan_out turned into an inner wire
perl -0pe 's{(module\s+wgu\s*\()([^;]*)\)\s*;}{$1 . join(", ", grep { $_ ne "scan_out" } map { s/^\s+|\s+$//gr } split(/,/, $2)) . ");"}se;
           s{^(\s*)output(\s*\[19:0\]\s*)scan_out\s*;}{$1wire$2scan_out;}m' \
  "$netlist" > "$work/in/net.v"
if grep -q '^ *output .*scan_out' "$work/in/net.v"; then
  echo "eqcheck: scan_out is still a port of the candidate" >&2
  exit 5
fi

cp -r "$hints" "$work/in/hints"

# an x of the reference may take any value where the RTL leaves one open, such as a read past the
# end of a queue of GROUPS entries that the pointers never reach
golden_x=free
open_values='^(x|undriven|full_case|parallel_case) '
if grep -Eq "$open_values" "$work/in/ref.found"; then
  golden_x=dont_care
  echo "eqcheck: golden_x is dont_care for these findings of the reference:"
  grep -E "$open_values" "$work/in/ref.found"
fi

liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBERTY@|[${liberty%, }]|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    "$here/job.yaml" > "$work/job.yaml"

cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
echo "$status" > result
if [ "$status" -ne 0 ]; then
  echo "eqcheck: exit $status, which is no pass" >&2
fi
exit "$status"
