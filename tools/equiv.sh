#!/usr/bin/env bash
# Proves the last netlist of a level's layout flow equal to its RTL.
# Usage: tools/equiv.sh LEVEL DATABASE
# The environment gives DESIGN_FILES, DESIGN_DEFINES and DESIGN_BLACKBOXES, as for synthesis,
# and EQUIV_TOP the top module where it is not the level's name.
set -euo pipefail

level=$1
database=$2
top=${EQUIV_TOP:-$level}
root=$(pwd)
threads=${THREADS:-4}

# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
work=$(realpath -m "build/$level/equiv")
rm -rf "$work"
mkdir -p "$work/in"

if [ ! -f "$database" ]; then
    echo "FAIL equiv $level: no database $database"
    exit 1
fi

# NETLIST
# Scan outputs exist only in the netlist, so they are taken off a copy of it.
cat > "$work/write.tcl" <<EOF
read_db $(realpath "$database")
write_verilog $work/in/netlist_full.v
EOF
laypnr -exit "$work/write.tcl" > "$work/write.log" 2>&1
python3 - "$work/in/netlist_full.v" "$work/in/netlist.v" "$level" <<'EOF'
import re
import sys

source, target, level = sys.argv[1:]
text = open(source).read()
header = re.search(r"module \S+ \((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"FAIL equiv {level}: the netlist has no scan_out port")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^ output (\[\d+:0\] )?scan_out;", r" wire \1scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"FAIL equiv {level}: no scan_out declaration")
open(target, "w").write(text)
EOF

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

# JOB
cd "$work"
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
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
    echo "report_json: 'equiv.json'"
    echo "log_file: 'equiv.log'"
} > job.yaml

status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 "Verdict" run.log || true
if [ $status -eq 0 ]; then
    echo "PASS equiv $level: netlist of $database equals the RTL"
else
    echo "FAIL equiv $level: exit $status, see $work/run.log"
    exit 1
fi
