#!/usr/bin/env bash
# Proves a flow netlist equal to the RTL (tools/equiv.sh NETLIST WORK_DIR)
set -euo pipefail

netlist=$1
kit=${WCD_KIT:?}
top=${WCD_TOP:?}
read -r -a rtl <<< "${WCD_RTL:?}"
here=$(cd "$(dirname "$0")" && pwd)

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level down.
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Libraries
libs=$(tclsh <<TCL
source $kit/kit.tcl
puts [join [lmap lib [concat [list \$::kit_lib_slow] \$::kit_macro_libs] {file normalize \$lib}] " "]
TCL
)
lib_args=()
for lib in $libs; do
    lib_args+=(--lib "$lib")
done

# Reference, without the scan outputs that only the flow drives
"${GATESYN:-gatesyn}" ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}"
if grep -E '^(stop|z)\b' "$work/in/ref.findings"; then
    echo "equiv: no reference for this RTL"
    exit 1
fi

# Unknown values in the RTL
# Where the reference holds x (an undriven output, say), the netlist may give
# any value there. eqcheck names the weaker claim in its pass line.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    echo "equiv: the findings above are compared as don't-care"
    golden_x=dont_care
fi

# Netlist copy without the scan outputs
python3 - "$netlist" "$work/in/net.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[7:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("equiv: scan_out is not declared once in %s" % source)
open(target, "w").write(text)
PY

# Synthesis stages guide the search
cp -r "${WCD_STAGES:-build/$top/synth_stages}" "$work/in/stages"

sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$(printf "'%s', " $libs | sed 's/, $//')|" \
    -e "s|@THREADS@|${WCD_THREADS:-4}|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@WALL_S@|${WCD_WALL_S:-3600}|" \
    "$here/equiv_job.yaml" > "$work/job.yaml"

# Only exit 0 is a proof; 2 is no answer and fails too
cd "$work"
status=0
"${EQCHECK:-eqcheck}" --config job.yaml || status=$?
echo "equiv: eqcheck exit $status"

# A difference found is named apart from a run that ends with no answer
if grep -q 'Found difference' eqcheck.log; then
    echo "equiv: the netlist differs from the RTL"
fi
exit $status
