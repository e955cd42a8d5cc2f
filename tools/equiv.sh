#!/usr/bin/env bash
set -euo pipefail

netlist="$1"
dir="${EQ_DIR:-build/eqcheck}"
stages="${EQ_STAGES:-build/synth/stages}"
threads="${TOOL_THREADS:-4}"
read -r -a libs <<< "${SLOW_LIBS:?SLOW_LIBS names the slow Liberty files}"
read -r -a rtl <<< "${RTL_FILES:?RTL_FILES names the RTL in order}"
read -r -a removed <<< "${EQ_REMOVE_PORTS-scan_out}"
read -r -a params <<< "${SYNTH_PARAMS:-}"

rm -rf "$dir"
mkdir -p "$dir/in"

# reference and netlist, without the outputs that only the netlist drives
ref_options=()
for lib in "${libs[@]}"; do
    ref_options+=(--lib "$lib")
done
for port in "${removed[@]}"; do
    ref_options+=(--remove-port "$port")
done
for param in "${params[@]}"; do
    ref_options+=(-G "$param")
done
gatesyn ref --top cording_scc "${ref_options[@]}" --threads "$threads" \
    --findings "$dir/in/ref.found" -o "$dir/in/ref.v" "${rtl[@]}"
cp "$netlist" "$dir/in/net.v"
for port in "${removed[@]}"; do
    sed -i -E -e "s/^( *)output (\[[0-9]+:[0-9]+\] )?$port;/\1wire \2$port;/" -e "s/\b$port, //" -e "/^ *$port,\$/d" "$dir/in/net.v"
    if grep -qE "^ *output .*\b$port;|^ *$port,\$" "$dir/in/net.v"; then
        echo "equiv: could not take $port off the netlist" >&2
        exit 1
    fi
done
mkdir "$dir/in/stages"
if [ -d "$stages" ]; then
    cp -r "$stages"/. "$dir/in/stages/"
fi
cp "${libs[@]}" "$dir/in/"

# an x in the reference may take any value only where the RTL leaves one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$dir/in/ref.found"; then
    golden_x=dont_care
fi
lib_list=""
for lib in "${libs[@]}"; do
    lib_list+="${lib_list:+, }in/$(basename "$lib")"
done
cat > "$dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'cording_scc'
verilog_design2_top: 'cording_scc'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, reg_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: ${EQ_WALL_S:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# the checker refuses paths through links, so it runs in the real folder
cd "$(realpath "$dir")"
eqcheck --config job.yaml
