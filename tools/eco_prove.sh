#!/bin/bash
# Register-by-register equivalence of two netlists

# eqcheck refuses paths through links and inputs in its working folder, so it runs
# in the real folder given as the argument, with the inputs one level down
set -u
folder=$(realpath "$1")
golden=${ECO_GOLDEN:-in/changed.v}
candidate=${ECO_CANDIDATE:-in/layout.v}
libraries=$(printf "'%s', " $ECO_LIBS)

# Write the job: registers paired by name, scan held off, every clock counted
cat > "$folder/job.yaml" <<EOF
input_paths: ['$golden', '$candidate']
verilog_design1_top: 'bmt'
verilog_design2_top: 'bmt'
liberty_files: [${libraries%, }]
registers: paired
clock: ['est_clk', 'smp_clk', 'apb_clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
threads: ${THREADS:-4}
max_reported_differences: 10000
report_json: report.json
budget_wall_s: ${ECO_BUDGET_S:-1200}
EOF

# Run the check; on exit 1 list the points that differ and the leaf values of each counterexample
rm -f "$folder/differ.txt" "$folder/report.json"
cd "$folder" && eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
grep "Verdict" eqcheck.log | tail -1
if [ $status -eq 1 ]; then
    python3 -c "
import json, sys
report = json.load(open('report.json'))
comparison = report['comparison']
if comparison.get('differences_truncated'):
    sys.exit('the list of differences is cut short')
for difference in comparison['differences']:
    print(difference['golden'])
" > differ.txt || exit 2
    echo "$(wc -l < differ.txt) points differ, listed in $folder/differ.txt"
    python3 -c "
import json
for failing in json.load(open('report.json'))['diagnosis'].get('failing', []):
    for leaf, value in sorted(failing.get('leaves', {}).items()):
        print(leaf, value)
    print()
" > witness.txt || exit 2
fi
exit $status
