#!/bin/sh
# ============================================================================
# equiv.sh : eqcheck of the final netlist against the RTL, scan off
# ============================================================================
# Arguments: work folder, final netlist, synthesis stages folder, RTL files.
# The scan outputs are taken off the reference and off a copy of the
# netlist, since the RTL ties them low and the layout drives them from the
# chains. eqcheck refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the real folder with the inputs in in/.
set -e
work=$1
netlist=$2
stages=$3
shift 3

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=""
for vt in L R; do
  for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
               OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
               SEQ_${vt}VT_SS_nldm_220123.lib; do
    libraries="$libraries $lib_dir/asap7sc7p5t_$group"
  done
done
libraries="$libraries $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram7_128x64.lib"

# ---------------------------------------------------------------- inputs

rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
lib_options=""
for library in $libraries; do
  lib_options="$lib_options --lib $library"
done
gatesyn ref --top marjoram_ipf $lib_options --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# Netlist copy: scan_out leaves the port list and stays as a wire
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");", text.index("module marjoram_ipf"))
header = re.sub(r"\s*scan_out\s*,|,\s*scan_out\b", "", text[:header_end])
body = re.sub(r"^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)", r"\1wire\2", text[header_end:], count=1, flags=re.M)
open(sys.argv[2], "w").write(header + body)
PY
cp -r "$stages" "$work/in/stages"

quoted=$(for library in $libraries; do printf "'%s', " "$library"; done | sed 's/, $//')
sed "s|@LIBERTY@|$quoted|" "$(dirname "$0")/equiv.yaml" > "$work/job.yaml"

# ---------------------------------------------------------------- proof

cd "$work"
eqcheck --config job.yaml
