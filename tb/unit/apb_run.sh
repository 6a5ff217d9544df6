#!/bin/sh
# Unit runs of the APB interface: sh tb/unit/apb_run.sh [BUILD_DIR] [SEED...]
# Each seed draws the clocks' phases and the bench's random choices. The
# script fails if the bench does not compile, fails or does not say PASSED.
set -e
cd "$(dirname "$0")/../.."
out=${1:-build/apb}
shift 2>/dev/null || true
seeds=${*:-1 2 3}
mkdir -p "$out"
iverilog -g2012 -o "$out/apb_tb.vvp" tb/unit/apb_tb.sv tb/models/asap7_cells.sv \
  rtl/wcg_apb.sv rtl/wcg_apb_bridge.sv rtl/wcg_apb_regs.sv rtl/wcg_sync.sv rtl/wcg_reset_sync.sv
for seed in $seeds; do
  vvp -n "$out/apb_tb.vvp" +seed="$seed" > "$out/seed$seed.log" 2>&1 || true
  grep -E "^(FAIL|rst after|  answered|answers taken|[0-9]+ checks)" "$out/seed$seed.log" | head -20
  if ! grep -q "^apb_tb PASSED" "$out/seed$seed.log"; then
    echo "apb_tb seed $seed: FAILED, see $out/seed$seed.log"
    exit 1
  fi
  echo "apb_tb seed $seed: PASSED"
done
