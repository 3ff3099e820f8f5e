#!/usr/bin/env bash
# ============================================================================
# reset_x_check.sh    Four-state reset check of velella_tex in Icarus
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

rtl_dir=rtl
out_dir=build/resetx/check
kit_lib=build/kit/lib
design=design.json

while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) rtl_dir="$2"; shift 2 ;;
        --out) out_dir="$2"; shift 2 ;;
        --kit) kit_lib="$2"; shift 2 ;;
        --design) design="$2"; shift 2 ;;
        *) echo "usage: $0 [--rtl DIR] [--out DIR] [--kit LIBDIR] [--design FILE]"; exit 2 ;;
    esac
done

fail() {
    echo "FAIL reset-x ($rtl_dir): $1"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
compgen -G "$kit_lib/asap7sc7p5t_*_SS_*.lib" > /dev/null || fail "no kit Liberty in $kit_lib (make kit)"

rm -rf "$out_dir"
mkdir -p "$out_dir"
log="$out_dir/reset_x.log"

# RTL in design.json order, read from the chosen folder, and the macros'
# behavioural models
sources=$(python3 - "$rtl_dir" "$design" <<'EOF'
import json, sys
design = json.load(open(sys.argv[2]))
folder = sys.argv[1].rstrip('/')
files = [folder + path[len('rtl'):] if path.startswith('rtl/') else path for path in design['files']]
files += [f'macros/{name}.sv' for name in design['macros']]
print(' '.join(files))
EOF
) || fail "$design unreadable"
for file in $sources; do
    [ -f "$file" ] || fail "missing $file"
done

# ----------------------------------------------------------------------------
# Kit cells instantiated by the RTL
# ----------------------------------------------------------------------------

cells=$(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)\b' $sources | sort -u)
cell_options=""
for cell in $cells; do
    cell_options="$cell_options --cell $cell"
done
models="$out_dir/cell_models.v"
if [ -n "$cells" ]; then
    python3 checks/liberty_models.py --out "$models" $cell_options "$kit_lib"/asap7sc7p5t_*_SS_*.lib >> "$log" 2>&1 \
        || fail "cell models not generated, see $log"
else
    echo '// no kit cells in the RTL' > "$models"
fi

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

# Icarus prints "sorry" for constructs that it does not support, and those
# stop the check as surely as an error
iverilog -g2012 -o "$out_dir/reset_x.vvp" -s vtex_reset_x_tb $sources "$models" checks/vtex_reset_x_tb.sv \
    > "$out_dir/compile.log" 2>&1
compile_status=$?
cat "$out_dir/compile.log" >> "$log"
if [ $compile_status -ne 0 ] || [ ! -f "$out_dir/reset_x.vvp" ]; then
    grep -E "error|sorry|assert" "$out_dir/compile.log" | grep -v "constant selects in always_" \
        | sed -E 's/^([^:]+:[0-9]+): (.*)$/\1 \2/' | sort -u | head -n 12 | sed 's/^/  /'
    fail "Icarus cannot compile the RTL ($(grep -cE 'error|sorry' "$out_dir/compile.log") messages, see $out_dir/compile.log)"
fi

timeout 600 vvp -n "$out_dir/reset_x.vvp" > "$out_dir/run.log" 2>&1
run_status=$?
cat "$out_dir/run.log" >> "$log"
[ $run_status -eq 124 ] && fail "simulation timed out after 600 s"

grep "^RESET_X " "$out_dir/run.log" | grep -v -E "^RESET_X (PASS|FAIL)" | head -n 12 | sed 's/^/  /'
if [ $run_status -eq 0 ] && grep -q "^RESET_X PASS" "$out_dir/run.log"; then
    echo "PASS reset-x ($rtl_dir): $(grep '^RESET_X PASS' "$out_dir/run.log" | sed 's/^RESET_X PASS //')"
    exit 0
fi
verdict=$(grep "^RESET_X FAIL" "$out_dir/run.log" | head -n 1 | sed 's/^RESET_X FAIL //')
fail "${verdict:-simulation ended without a verdict (status $run_status), see $out_dir/run.log}"
