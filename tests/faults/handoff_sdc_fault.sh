#!/usr/bin/env bash
# ============================================================================
# handoff_sdc_fault.sh    A changed input delay for check_handoff_sdc.sh
# ============================================================================

# Usage: tests/faults/handoff_sdc_fault.sh [HANDOFF_DIR [OUT_DIR]]
#
# A copy of the func mode SS hand-off SDC gets 5 ps more on the quad
# input's -max delay. The script passes when the check fails on the quad
# input ports.

set -uo pipefail
cd "$(dirname "$0")/../.."

handoff=${1:-build/handoff}
out=${2:-build/checks/faults/handoff_sdc}
copy=$out/sdc
rm -rf "$out"
mkdir -p "$copy"

for file in "$handoff/termite_rop_func_ss.sdc" "$handoff/termite_rop.v" "$handoff/termite_rop.spef"; do
  [ -f "$file" ] || { echo "handoff_sdc_fault: missing $file, run make handoff first"; exit 1; }
done

perl -pe 's/^(set_input_delay\s+-clock core_clk -max )([\d.]+)(.*quad_valid)/$1 . sprintf("%.3f", $2 + 5) . $3/e' \
  "$handoff/termite_rop_func_ss.sdc" > "$copy/termite_rop_func_ss.sdc"
if [ "$(diff "$handoff/termite_rop_func_ss.sdc" "$copy/termite_rop_func_ss.sdc" | grep -c '^>')" -ne 1 ]; then
  echo "handoff_sdc_fault: the quad input delay was not changed"
  exit 1
fi

CHECK_MODES=func CHECK_CORNERS=ss scripts/check_handoff_sdc.sh "$handoff/termite_rop.v" \
  "$handoff/termite_rop.spef" "$handoff/termite_rop.spef" "$copy" "$out/check" | tee "$out/check.log"
if [ "${PIPESTATUS[0]}" -eq 0 ]; then
  echo "handoff_sdc_fault: the changed input delay was not caught"
  exit 1
fi
if ! grep -q 'FAIL func ss: worst .* differ by more than 1.0 ps, up to .* ps, first quad_' "$out/check.log"; then
  echo "handoff_sdc_fault: the check failed for another reason"
  exit 1
fi
echo "handoff_sdc_fault: the changed input delay was caught"
