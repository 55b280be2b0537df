#!/usr/bin/env bash
# ============================================================================
# prove.sh -- placed netlist against its RTL with scan held off
# ============================================================================
set -euo pipefail

top=$EQUIV_TOP
removed=$EQUIV_REMOVE_PORTS

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so the job runs in the real folder with its inputs one below.
job_dir=$(realpath -m "$EQUIV_DIR")
rm -rf "$job_dir"
mkdir -p "$job_dir/inputs/lib"
cd "$job_dir"

# ----------------------------------------------------------------------------
# Inputs: slow corner libraries, synthesis stages, netlist
# ----------------------------------------------------------------------------
libs=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    for lib in "$EQUIV_LIB_DIR"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
      cp "$lib" inputs/lib/
      libs+=("inputs/lib/$(basename "$lib")")
    done
  done
done
for macro in $EQUIV_MACROS; do
  cp "$EQUIV_LIB_DIR/$macro.lib" inputs/lib/
  libs+=("inputs/lib/$macro.lib")
done

cp -r "$EQUIV_STAGES" inputs/stages
cp "$EQUIV_NETLIST" inputs/netlist.v

# ----------------------------------------------------------------------------
# Reference and netlist without the scan outputs
# ----------------------------------------------------------------------------
# The RTL ties the scan outputs low and the flow stitches the chains behind
# them, so both sides lose those ports and scan_en is held at 0.
remove_options=()
for port in $removed; do
  remove_options+=(--remove-port "$port")
done
gatesyn ref --top "$top" -o inputs/reference.v --findings inputs/findings.txt \
  "${remove_options[@]}" $(printf -- '--lib %s ' "${libs[@]}") $EQUIV_FILES

python3 - "$removed" inputs/netlist.v inputs/candidate.v <<'PYTHON'
import re
import sys

ports, source, target = sys.argv[1].split(), sys.argv[2], sys.argv[3]
text = open(source).read()
for port in ports:
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"netlist has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    text, count = re.subn(r"\n(\s*)output\s+(\[\d+:\d+\]\s+)?" + port + r"\s*;",
                          r"\n\1wire \2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"netlist declares no output {port}")
open(target, "w").write(text)
PYTHON

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/candidate.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(printf "'%s', " $EQUIV_CLOCKS | sed 's/, $//')]
constants: {$(printf "%s: 0, " $EQUIV_HELD_LOW | sed 's/, $//')}
hints: ['inputs/stages']
budget_wall_s: $EQUIV_WALL_S
threads: $EQUIV_THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 is a proof: 2 is no answer, and a real fault can end there.
eqcheck --config job.yaml
