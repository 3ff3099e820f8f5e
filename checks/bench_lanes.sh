#!/usr/bin/env bash
# ============================================================================
# bench_lanes.sh    Testbench runs at another decoder width
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

design=design_b.json
out_dir=build/bench8
kit_lib=build/kit/lib
lanes=8
label=bench-lanes8
run_seconds=120
swaps=()
runs=()

# Without PLUSARGS every run of the design file's bench is made
usage() {
    echo "usage: $0 [--design FILE] [--out DIR] [--kit LIBDIR] [--lanes N] [--label NAME]"
    echo "          [--swap FILE=REPLACEMENT]... [PLUSARGS...]"
    exit 2
}

while [ $# -gt 0 ]; do
    case "$1" in
        --design) design="$2"; shift 2 ;;
        --out) out_dir="$2"; shift 2 ;;
        --kit) kit_lib="$2"; shift 2 ;;
        --lanes) lanes="$2"; shift 2 ;;
        --label) label="$2"; shift 2 ;;
        --swap) swaps+=("$2"); shift 2 ;;
        --*) usage ;;
        *) runs+=("$1"); shift ;;
    esac
done

fail() {
    echo "FAIL $label: $1"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in verilator python3 timeout make g++; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$design" ] || fail "no design file $design"
compgen -G "$kit_lib/asap7sc7p5t_*_SS_*.lib" > /dev/null || fail "no kit Liberty in $kit_lib (make kit)"

rm -rf "$out_dir"
mkdir -p "$out_dir/rtl"

# The RTL in the design file's order with the swaps made, then the macro
# models and the bench. The package that sets DECODE_LANES is copied with the
# new width, and the copy takes its place in the list.
python3 - "$design" "$out_dir" "$lanes" "${swaps[@]}" > "$out_dir/sources.txt" 2> "$out_dir/sources.err" <<'EOF'
import json, os, re, sys
design_file, out_dir, lanes, swaps = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
design = json.load(open(design_file))
files = list(design['files'])
for swap in swaps:
    old, _, new = swap.partition('=')
    if old not in files:
        sys.exit(f'{old} is not a file of {design_file}')
    if not os.path.isfile(new):
        sys.exit(f'no file {new}')
    files[files.index(old)] = new
setting = re.compile(r'^(\s*localparam\s+int\s+DECODE_LANES\s*=\s*)\d+(\s*;)', re.M)
packages = [path for path in files if os.path.isfile(path) and setting.search(open(path).read())]
if len(packages) != 1:
    sys.exit(f'{len(packages)} files of {design_file} set DECODE_LANES, expected one')
text, count = setting.subn(r'\g<1>' + lanes + r'\g<2>', open(packages[0]).read())
if count != 1:
    sys.exit(f'{packages[0]} sets DECODE_LANES {count} times')
copy = os.path.join(out_dir, 'rtl', os.path.basename(packages[0]))
open(copy, 'w').write(text)
files[files.index(packages[0])] = copy
files += [f'macros/{name}.sv' for name in design['macros']]
print(' '.join(files))
print(' '.join(design['bench']['files']))
print(design['bench']['top'])
print(design['bench'].get('timescale') or '1ns/1ps')
print(design['clocks'][0]['period_ns'])
print('\t'.join(design['bench']['plusargs']))
EOF
[ $? -eq 0 ] || fail "$(cat "$out_dir/sources.err")"
mapfile -t fields < "$out_dir/sources.txt"
[ ${#fields[@]} -eq 6 ] || fail "$design not read, see $out_dir/sources.txt"
rtl_files=${fields[0]}
bench_files=${fields[1]}
bench_top=${fields[2]}
timescale=${fields[3]}
period=${fields[4]}
if [ ${#runs[@]} -eq 0 ]; then
    IFS=$'\t' read -r -a runs <<< "${fields[5]}"
fi
[ ${#runs[@]} -gt 0 ] || fail "no run given and none in $design"
for file in $rtl_files $bench_files; do
    [ -f "$file" ] || fail "missing $file"
done

# ----------------------------------------------------------------------------
# Kit cells instantiated by the RTL
# ----------------------------------------------------------------------------

models="$out_dir/cell_models.v"
cells=$(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)\b' $rtl_files | sort -u)
if [ -n "$cells" ]; then
    cell_options=""
    for cell in $cells; do
        cell_options="$cell_options --cell $cell"
    done
    python3 checks/liberty_models.py --out "$models" $cell_options "$kit_lib"/asap7sc7p5t_*_SS_*.lib \
        > "$out_dir/cell_models.log" 2>&1 || fail "cell models not generated, see $out_dir/cell_models.log"
else
    echo '// no kit cells in the RTL' > "$models"
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --build-jobs 2 --Mdir "$out_dir/obj" -o bench --top-module "$bench_top" \
    "$models" $rtl_files $bench_files > "$out_dir/build.log" 2>&1
[ $? -eq 0 ] && [ -x "$out_dir/obj/bench" ] || {
    grep -m 8 "%Error" "$out_dir/build.log" | sed 's/^/  /'
    fail "Verilator build at $lanes lanes failed, see $out_dir/build.log"
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only when it ends on BENCH PASS with status 0, printed no
# failure and reports the width that it was built for. Verilator's closing
# report lines start with "- " and are skipped.
status=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed -E 's/^\+//; s/ +\+/,/g')
    log="$out_dir/run.$name.log"
    timeout "$run_seconds" "$out_dir/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1
    run_status=$?
    last=$(grep -v -E '^(- |$)' "$log" | tail -n 1)
    failure=$(grep -m 1 -E 'BENCH FAIL|%Error|Assertion failed' "$log")
    if [ $run_status -eq 124 ]; then
        echo "FAIL $label $name: timed out after $run_seconds s"
        status=1
    elif ! grep -q "^run .*, $lanes decode lanes\$" "$log"; then
        echo "FAIL $label $name: the run does not report $lanes decode lanes, see $log"
        status=1
    elif [ $run_status -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ -n "$failure" ]; then
        echo "FAIL $label $name: ${failure:-status $run_status, last line: $last}"
        status=1
    else
        echo "PASS $label $name: $(grep -m 1 '^FIGURE cycles ' "$log" | sed 's/^FIGURE //') at $lanes lanes"
    fi
done
exit $status
