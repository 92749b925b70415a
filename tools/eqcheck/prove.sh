#!/bin/sh
# usage: prove.sh NETLIST HINTS FOLDER
set -eu

netlist=$1
hints=$2
folder=$3
here=$(pwd)
tools=$here/tools/eqcheck
: "${GATESYN:=gatesyn}" "${EQCHECK:=eqcheck}" "${EQCHECK_THREADS:=4}" "${EQCHECK_WALL:=3600}"
: "${MEMORY_DEPTH:=3}" "${SYNTH_TOP:=dpd_top}" "${FLOW_HOME:=/opt/orfs/flow}"

for input in "$netlist" "$hints/hints.lec"; do
  [ -f "$input" ] || { echo "eqcheck: $input is missing" >&2; exit 2; }
done

# the checker refuses paths through links, and inputs in its own folder
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# libraries of every threshold the layout may use
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
cells=""
for vt in RVT LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    cells="$cells $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)"
  done
done
macros=""
for macro in ${SYNTH_MACROS:-fakeram7_256x32 fakeregfile_128x64}; do
  macros="$macros $lib_dir/$macro.lib"
done

# reference from the RTL, without the scan outputs
files=${SYNTH_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
lib_words=""
for lib in $cells $macros; do
  lib_words="$lib_words --lib $lib"
done
$GATESYN ref --top "$SYNTH_TOP" -G MEMORY_DEPTH="$MEMORY_DEPTH" $lib_words --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log" >&2; exit 2; }

# netlist copy without the scan outputs, and the synthesis stages as hints
python3 "$tools/drop_ports.py" "$netlist" "$work/in/net.v" "$SYNTH_TOP" scan_out
cp -r "$hints" "$work/in/stages"

# an x that the RTL leaves (a read past an end, say) may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case|z) ' "$work/in/ref.findings" | sed 's/^/eqcheck: reference finding: /'
fi

liberty=$(for lib in $cells $macros; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$SYNTH_TOP|g" -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$EQCHECK_THREADS|" \
    -e "s|@WALL@|$EQCHECK_WALL|" -e "s|@GOLDEN_X@|$golden_x|" "$tools/job.yaml.in" > "$work/job.yaml"

cd "$work"
status=0
$EQCHECK --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
if [ "$status" -ne 0 ]; then
  echo "eqcheck: not proved (exit $status), see $work/run.log" >&2
  exit 1
fi
