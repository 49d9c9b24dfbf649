#!/bin/bash
# Crossing latency of the elastic buffer in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

WORK="${WORK:-/var/cache/garrya-ofe/h2/crossing}"
SEED=1
SAMPLES=2000
LIMIT=6

while [ $# -gt 0 ]; do
  case "$1" in
    --seed) SEED="$2"; shift 2 ;;
    --samples) SAMPLES="$2"; shift 2 ;;
    --limit) LIMIT="$2"; shift 2 ;;
    --work) WORK="$2"; shift 2 ;;
    *) echo "CROSSING FAIL: unknown argument $1"; exit 1 ;;
  esac
done

fail() {
  echo "CROSSING FAIL: $*"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found on PATH"
done

sources=(rtl/ofe_elastic_buffer.sv rtl/ofe_sync.sv rtl/ofe_reset_sync.sv rtl/ofe_clock_gate.sv tests/unit/ofe_crossing_tb.sv)
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "missing $source"
done
mkdir -p "$WORK"

# Write a behavioural model of the kit clock gate
cat > "$WORK/icg.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

# Compile
echo "compiling into $WORK"
rm -f "$WORK/crossing.vvp"
if ! iverilog -g2012 -o "$WORK/crossing.vvp" -s ofe_crossing_tb "${sources[@]}" "$WORK/icg.v" > "$WORK/compile.log" 2>&1; then
  cat "$WORK/compile.log"
  fail "Icarus could not compile the testbench"
fi

# Simulate
echo "simulating seed $SEED, $SAMPLES samples, limit $LIMIT"
status=0
timeout 600 vvp -n "$WORK/crossing.vvp" "+seed=$SEED" "+samples=$SAMPLES" "+limit=$LIMIT" > "$WORK/sim.log" 2>&1 || status=$?
cat "$WORK/sim.log"
[ "$status" -eq 0 ] || fail "vvp exited with $status"

verdict=$(grep -E '^CROSSING (PASS|FAIL)' "$WORK/sim.log" || true)
[ "$(printf '%s\n' "$verdict" | grep -c .)" -eq 1 ] || fail "no single verdict in $WORK/sim.log"
case "$verdict" in
  "CROSSING PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
