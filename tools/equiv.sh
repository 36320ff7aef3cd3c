#!/usr/bin/env bash
# Proves the last netlist of a level's layout flow equal to its RTL, through
# the synthesized netlist: the RTL against synthesis, then synthesis against
# the layout, both in the same mode, so that the two proofs chain.
# Usage: tools/equiv.sh LEVEL DATABASE SYNTHESIZED
# The environment gives DESIGN_FILES, DESIGN_DEFINES and DESIGN_BLACKBOXES, as for synthesis,
# and EQUIV_TOP the top module where it is not the level's name.
set -euo pipefail

level=$1
database=$2
synthesized=$3
top=${EQUIV_TOP:-$level}
root=$(pwd)
threads=${THREADS:-4}

# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
work=$(realpath -m "build/$level/equiv")
rm -rf "$work"
mkdir -p "$work/in"

for input in "$database" "$synthesized"; do
    if [ ! -f "$input" ]; then
        echo "FAIL equiv $level: no $input"
        exit 1
    fi
done

# NETLISTS
# Scan outputs are driven only in the layout, so they are taken off copies of
# both netlists.
cat > "$work/write.tcl" <<EOF
read_db $(realpath "$database")
write_verilog $work/in/netlist_full.v
EOF
laypnr -exit "$work/write.tcl" > "$work/write.log" 2>&1
cp "$(realpath "$synthesized")" "$work/in/synth_full.v"
cat > "$work/ports.py" <<'EOF'
import re
import sys

source, target, level = sys.argv[1:]
text = open(source).read()
header = re.search(r"module \S+\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"FAIL equiv {level}: {source} has no scan_out port")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^\s*output (\[\d+:0\] )?scan_out;", r" wire \1scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"FAIL equiv {level}: no scan_out declaration in {source}")
open(target, "w").write(text)
EOF
python3 "$work/ports.py" "$work/in/netlist_full.v" "$work/in/netlist.v" "$level"
python3 "$work/ports.py" "$work/in/synth_full.v" "$work/in/synth.v" "$level"

# REFERENCE
source_root=$root
box_args=()
for box in ${DESIGN_BLACKBOXES:-}; do
    box_args+=(--blackbox "$box")
done
lib_args=()
libraries=()
for lib in $(tclsh <<'EOF'
set ::env(FLOW_HOME) $::env(FLOW_HOME)
source flow/common/kit.tcl
puts [join $kit(libs,SS) "\n"]
EOF
); do
    lib_args+=(--lib "$lib")
    libraries+=("'$lib'")
done
for lib in ${MACRO_LIBS:-}; do
    lib_args+=(--lib "$(realpath "$lib")")
    libraries+=("'$(realpath "$lib")'")
done
define_args=()
for define in ${DESIGN_DEFINES:-}; do
    define_args+=(-D "$define")
done
files=()
for file in $DESIGN_FILES; do
    files+=("$source_root/$file")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" "${define_args[@]}" --remove-port scan_out \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" "${files[@]}" \
    > "$work/reference.log" 2>&1

# JOBS
# A direct proof from the RTL to the layout's netlist found no relation
# between the registers of the 1.65 GHz tile, whose gates the layout cloned
# and whose cells repair rebuilt; each of the two steps finds it.
cd "$work"
job() {
    local name=$1 golden=$2 candidate=$3
    {
        echo "input_paths:"
        echo "  - ['$golden', 'in/reference.v.boxes']"
        echo "  - ['$candidate', 'in/reference.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$(IFS=,; echo "${libraries[*]}")]"
        echo "mode: replace"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock: ['clk']"
        echo "constants: {scan_en: 0}"
        echo "budget_wall_s: 1800"
        echo "threads: $threads"
        echo "report_json: '$name.json'"
        echo "log_file: '$name.log'"
    } > "$name.yaml"
}
job synthesis in/reference.v in/synth.v
job layout in/synth.v in/netlist.v

status=0
for name in synthesis layout; do
    eqcheck --config "$name.yaml" > "run_$name.log" 2>&1 || status=$?
    cat "run_$name.log" >> run.log
    echo "$name: $(grep -m1 "Verdict" "run_$name.log" || echo "no verdict")"
    [ $status -eq 0 ] || break
done
if [ $status -eq 0 ]; then
    echo "PASS equiv $level: netlist of $database equals the RTL, through $synthesized"
else
    echo "FAIL equiv $level: exit $status, see $work/run.log"
    exit 1
fi
