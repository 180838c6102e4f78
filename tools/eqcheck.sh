#!/bin/bash
# Equivalence of a layout netlist with the RTL, scan held inactive

set -euo pipefail

: "${DESIGN:?}" "${NETLIST:?}" "${RTL_FILES:?}" "${STAGES:?}" "${WORK:?}" "${PLATFORM_DIR:?}"
THREADS=${THREADS:-4}
CLOCKS=${CLOCKS:-core_clk}
SCAN_ENABLE=${SCAN_ENABLE:-scan_en}
SCAN_OUT=${SCAN_OUT:-scan_out}
BUDGET=${BUDGET:-3600}
TOOLS=$(cd "$(dirname "$0")" && pwd)

# Work in the real folder, with the inputs one folder below
mkdir -p "$WORK"
WORK=$(realpath "$WORK")
rm -rf "$WORK/in"
mkdir -p "$WORK/in"
cp -r "$(realpath "$STAGES")" "$WORK/in/stages"

# List the slow corner libraries
lib_files=()
for vt in L SL; do
    for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
                 SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
        lib_files+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group")
    done
done
lib_files+=("$PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib" "$PLATFORM_DIR/lib/NLDM/fakeram7_64x256.lib")

# Write the reference without the scan outputs
echo "eqcheck: writing the reference of $DESIGN"
options=()
for lib in "${lib_files[@]}"; do options+=(--lib "$lib"); done
for box in ${BLACKBOXES:-}; do options+=(--blackbox "$box"); done
gatesyn ref --top "$DESIGN" --remove-port "$SCAN_OUT" "${options[@]}" --threads "$THREADS" \
    --findings "$WORK/in/reference.findings" -o "$WORK/in/reference.v" $RTL_FILES

# Copy the netlist with the scan outputs turned into plain wires
# The chains end on these ports, so the comparison with the RTL, which ties them low, leaves them out.
echo "eqcheck: copying $NETLIST without $SCAN_OUT"
python3 - "$(realpath "$NETLIST")" "$WORK/in/netlist.v" "$DESIGN" "$SCAN_OUT" <<'PY'
import re, sys
source, target, design, port = sys.argv[1:]
text = open(source).read()
head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(design), text, re.S)
ports = [name.strip() for name in head.group(1).split(",")]
kept = ", ".join(name for name in ports if name != port)
text = text[:head.start(1)] + kept + text[head.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text)
if count != 1:
    sys.exit("eqcheck: no output declaration of %s in %s" % (port, source))
open(target, "w").write(text)
PY

# Fill in the job
libs=$(for lib in "${lib_files[@]}"; do printf "'%s', " "$lib"; done)
clock_list=$(for clock in $CLOCKS; do printf "'%s', " "$clock"; done)
control_rule=on
[ "$(wc -w <<<"$CLOCKS")" -gt 1 ] && control_rule=off
sed -e "s|@DESIGN@|$DESIGN|g" -e "s|@LIBERTY@|${libs%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@SCAN_ENABLE@|$SCAN_ENABLE|" -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@IGNORED@|'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL'|" \
    -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$BUDGET|" "$TOOLS/eqcheck.yaml.in" > "$WORK/job.yaml"

# Prove
echo "eqcheck: proving $NETLIST against the RTL of $DESIGN"
cd "$WORK"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
    0) echo "eqcheck: $DESIGN equivalent" ;;
    1) echo "eqcheck: $DESIGN NOT equivalent" ;;
    2) echo "eqcheck: $DESIGN no answer" ;;
    *) echo "eqcheck: $DESIGN refused or failed (exit $status)" ;;
esac
exit $status
