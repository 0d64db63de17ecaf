#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_xprop.sh - four-state run, no unknown control output after reset
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/xprop}
run=${XPROP_RUN:-+test=smallest}
cd "$root"

design_file=${DESIGN_FILE:-design.json}

read_design() {
  python3 -c "import json, sys; design = json.load(open(sys.argv[1])); $1" "$design_file" \
    || { echo "check_xprop: $design_file cannot be read" >&2; exit 1; }
}

# Sources, with the PLL stub replaced by its behavioural model
top=$(read_design "print(design['bench']['top'])")
mapfile -t bench < <(read_design "print('\n'.join(design['bench']['files']))")
[ -n "${bench[0]:-}" ] || { echo "check_xprop: $design_file lists no bench files" >&2; exit 1; }
if [ -n "${RTL_FILES:-}" ]; then
  read -r -a rtl <<< "$RTL_FILES"
else
  first_rtl=$(read_design "print(design['files'][0])")
  rtl_dir=$(dirname "$first_rtl")
  rtl=("$rtl_dir/ed_pkg.sv")
  for file in "$rtl_dir"/*.sv; do
    case "$file" in "$rtl_dir/ed_pkg.sv"|"$rtl_dir/ed_pll.sv") ;; *) rtl+=("$file") ;; esac
  done
  rtl+=(models/*.sv)
fi
for file in "${rtl[@]}" "${bench[@]}"; do
  [ -f "$file" ] || { echo "check_xprop: missing source $file" >&2; exit 1; }
done
mkdir -p "$build"
printf '%s\n' "${rtl[@]}" "${bench[@]}" > "$build/files.f"

simulate=${SIMULATE:-$(make -s --no-print-directory -f tools/tools.mk \
             --eval 'print-simulate: ; @echo $(SIMULATE)' print-simulate 2>/dev/null || true)}
[ -n "$simulate" ] || { echo "check_xprop: tools/tools.mk gives no SIMULATE command" >&2; exit 1; }

# The testbench checks s_axis tready, m_axis tvalid and tlast, scan_out and
# clk_core_out on every clock edge once the ports have opened, and prints
# XPROP for an unknown value.
status=0
# shellcheck disable=SC2086
timeout 1800 $simulate -f "$build/files.f" --top "$top" $run +max_errors=20 +period_ns=20 \
  > "$build/run.log" 2>&1 || status=$?

unknown=$(grep -c 'XPROP' "$build/run.log" || true)
opened=$(grep -c 'ingress opened' "$build/run.log" || true)
last=$(grep -v -e '^FIGURE ' -e '^\s*$' "$build/run.log" | tail -1 || true)

grep 'XPROP' "$build/run.log" | head -10 || true
if [ "$unknown" -ne 0 ] || [ "$opened" -eq 0 ] || [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  grep -m5 'ERROR' "$build/run.log" | grep -v XPROP || true
  echo "check_xprop: FAIL ($unknown unknown control outputs, exit $status, last line '$last'); see $build/run.log" >&2
  exit 1
fi
echo "check_xprop: PASS, no control output unknown after reset"
