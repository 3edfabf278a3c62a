#!/usr/bin/env bash
# Register-by-register comparison of two netlists of mvm, and the points that
# differ: tools/equiv_diff.sh [--gates-as-enables] WORK GOLDEN CANDIDATE POINTS
# POINTS gets one line a point: "differs NAME" for a register (its next-state
# input) or an output that differs, "removed NAME" and "added NAME" for a
# register or clock gate of one netlist alone. The script fails when eqcheck
# gives no verdict or leaves a point undecided; a difference alone is no
# failure, since the caller judges the list. With --gates-as-enables, every
# kit clock gate counts as the load enable of the registers behind it.
set -euo pipefail
gates_as_enables=false
if [ "$1" = --gates-as-enables ]; then
  gates_as_enables=true
  shift
fi
work=$(realpath -m "$1")
golden=$2
candidate=$3
points=$(realpath -m "$4")

cell_liberty_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
sram_views=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libs=("$cell_liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
  libs+=("$sram_views/lib/${macro}_slow_1p08V_125C.lib")
done

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"

# Registers pair by their RTL name, without synthesis's cell suffix ($_DFFE_PP0P_),
# so that a register that lost its reset is compared rather than listed twice.
# eqcheck gives no verdict while a register has no partner, so a register of one
# netlist alone becomes an input of both, and its readers are compared on it.
python3 - "$golden" "$candidate" "$work/in/golden.v" "$work/in/candidate.v" "$work/one_sided.txt" <<'PYTHON'
import re, sys
sources, targets, one_sided = sys.argv[1:3], sys.argv[3:5], sys.argv[5]
register = re.compile(r"^(\s*)(sg13g2_dfrbpq_\d+)\s+\\(\S+)\s+\((.*?)\);\n", re.S | re.M)
gate = re.compile(r"^\s*sg13g2_slgcp_\d+\s+\\?(\S+)\s+\(", re.M)

texts = [open(path).read() for path in sources]
names = []
for path, text in zip(sources, texts):
    found = {}
    for match in register.finditer(text):
        base = match.group(3).split("$")[0]
        if base in found:
            sys.exit(f"{path}: two registers named {base}")
        found[base] = match
    names.append(found)
paired = names[0].keys() & names[1].keys()
only = [set(names[0]) - paired, set(names[1]) - paired]
cut = sorted(only[0] | only[1])
gates = [set(gate.findall(text)) for text in texts]

with open(one_sided, "w") as out:
    for word, registers, clock_gates in (("removed", only[0], gates[0] - gates[1]),
                                         ("added", only[1], gates[1] - gates[0])):
        for name in sorted(registers | clock_gates):
            out.write(f"{word} {name}\n")
print(f"registers: {len(paired)} paired, {len(only[0])} removed, {len(only[1])} added")
print(f"clock gates: {len(gates[0] - gates[1])} removed, {len(gates[1] - gates[0])} added")

for text, path in zip(texts, targets):
    def replace(match):
        base = match.group(3).split("$")[0]
        if base not in paired:
            q = re.search(r"\.Q\((.*?)\)\s*(,|$)", match.group(4), re.S).group(1).strip()
            return f"{match.group(1)}sg13g2_buf_1 \\cut.{base}.buffer  (.A(\\cut.{base} ), .X({q} ));\n"
        return f"{match.group(1)}{match.group(2)} \\{base}  ({match.group(4)});\n"
    text = register.sub(replace, text)
    head, rest = text.split(");", 1)
    ports = "".join(f", \\cut.{base} " for base in cut)
    inputs = "".join(f"\n  input \\cut.{base} ;" for base in cut)
    open(path, "w").write(head + ports + ");" + inputs + rest)
PYTHON

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'mvm'
verilog_design2_top: 'mvm'
liberty_files: [${lib_list%, }]
registers: paired
clock: ['core_clk', 'ring_clk']
control_rule: off
report_json: 'report.json'
log_file: 'equiv.log'
budget_wall_s: 1800
threads: 8
JOB

# With search: points, eqcheck decides every compare point under the name pairs
# and ends with exit 2 and reason points-left when some differ. That list counts
# only when no point is left undecided. A register behind a clock gate pairs
# with one that loads on an enable only when eqcheck reads every kit gate as
# its registers' enable, which does not go with search: points, so there a
# difference ends the run with exit 1 and the points found so far. test_mode
# is held at 0 there because an open test enable clocks the gated registers
# on every cycle, as scan capture needs.
if $gates_as_enables; then
  cat >> "$work/job.yaml" <<JOB
constants: {scan_en: 0, test_mode: 0}
clock_gates: as_enables
max_reported_differences: 100000
JOB
else
  cat >> "$work/job.yaml" <<JOB
constants: {scan_en: 0}
search: points
JOB
fi

cd "$work"
printf 'liberty: %s\n' "${libs[0]}" > run.log
status=0
eqcheck --config job.yaml >> run.log 2>&1 || status=$?
grep -m1 'Verdict:' equiv.log | sed 's/.*Verdict: //'
case $gates_as_enables:$status in
  *:0) : > differs.txt ;;
  false:2) python3 - report.json differs.txt <<'PYTHON' || { echo "equivalence left points undecided, see $work/equiv.log"; exit 1; }
import json, re, sys
report = json.load(open(sys.argv[1]))
reasons = [reason for reason in report["reasons"] if reason["code"] == "points-left"]
if len(reasons) != 1 or not re.search(r"\b0 are not decided", reasons[0]["detail"]) \
        or len(reasons[0]["objects"]) != reasons[0]["objects_count"]:
    sys.exit(1)
with open(sys.argv[2], "w") as out:
    for point in reasons[0]["objects"]:
        out.write(re.sub(r":data$", "", point) + "\n")
PYTHON
  ;;
  true:1) python3 - report.json differs.txt <<'PYTHON' || { echo "equivalence found no differing point to name, see $work/equiv.log"; exit 1; }
import json, re, sys
comparison = json.load(open(sys.argv[1]))["comparison"]
if not comparison["differences"]:
    sys.exit(1)
if comparison["differences_truncated"]:
    print(f"only the first {len(comparison['differences'])} of the differing points are listed")
with open(sys.argv[2], "w") as out:
    for point in comparison["differences"]:
        out.write("differs " + re.sub(r":data$", "", point["golden"]) + "\n")
PYTHON
  ;;
  *) echo "equivalence gave no verdict (exit $status), see $work/equiv.log"; exit 1 ;;
esac
LC_ALL=C sort differs.txt one_sided.txt > "$points"
