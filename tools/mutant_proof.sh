#!/usr/bin/env bash
# Proves an RTL mutant equal to the RTL at the ports (tools/mutant_proof.sh PATCH WORK_DIR)
set -euo pipefail

patch_file=$(realpath "$1")
kit=${WCD_KIT:?}
top=${WCD_TOP:?}
read -r -a rtl <<< "${WCD_RTL:?}"
here=$(cd "$(dirname "$0")" && pwd)

# Inputs one folder below the job, in a resolved path
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/in" "$work/mutant" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in" "$work/mutant"

# Mutant copy of the RTL
cp --parents "${rtl[@]}" "$work/mutant"
patch -s -p1 -d "$work/mutant" < "$patch_file"
mutant_rtl=()
for file in "${rtl[@]}"; do
    mutant_rtl+=("$work/mutant/$file")
done

# Mutant netlist, from the project's synthesis script
WCD_KIT=$kit WCD_TOP=$top WCD_RTL="${mutant_rtl[*]}" WCD_SDC=${WCD_SDC:?} WCD_OUT=$work/mutant/out \
    WCD_THREADS=${WCD_THREADS:-4} "${GATESYN:-gatesyn}" --no-guess "$here/synth.tcl" > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; echo "mutant: synthesis of the mutant failed"; exit 1; }
cp "$work/mutant/out/1_synth.v" "$work/in/net.v"
cp -r "$work/mutant/out/synth_stages" "$work/in/stages"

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

# Reference of the unchanged RTL
"${GATESYN:-gatesyn}" ref --top "$top" "${lib_args[@]}" --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" "${rtl[@]}"
if grep -E '^(stop|z)\b' "$work/in/ref.findings"; then
    echo "mutant: no reference for this RTL"
    exit 1
fi
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$(printf "'%s', " $libs | sed 's/, $//')|" \
    -e "s|@THREADS@|${WCD_THREADS:-4}|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@WALL_S@|${WCD_WALL_S:-1800}|" \
    "$here/mutant_job.yaml" > "$work/job.yaml"

# Only exit 0 is a proof
cd "$work"
status=0
"${EQCHECK:-eqcheck}" --config job.yaml || status=$?
echo "mutant: eqcheck exit $status"
grep -h 'Verdict' eqcheck.log 2>/dev/null | tail -1 || true
if [ "$status" = 1 ] && grep -q 'Found difference' eqcheck.log; then
    echo "mutant: the mutant differs from the RTL"
fi
exit $status
