#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

set -euo pipefail
top=$1
file_list=$2
netlist=$(readlink -f "$3")
stages=$(readlink -f "$4")
out_dir=$5
threads=$6
wall_seconds=$7
start=$SECONDS

# Read the settings that only a level with black boxes or several clocks needs
read -r -a blackboxes <<< "${EQUIV_BLACKBOXES:-}"
read -r -a clocks <<< "${EQUIV_CLOCKS:-clk}"
read -r -a connections <<< "${EQUIV_CONNECT:-}"

fail() {
    echo "equiv $top: $1"
    echo "equiv $top: FAIL"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist or database $3"
[ -f "$stages/hints.lec" ] || fail "no synthesis stages in $4"

# Work in the resolved folder
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real output folder with its inputs one below.
mkdir -p "$out_dir"
work=$(readlink -f "$out_dir")
rm -rf "$work/inputs" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/inputs"
echo "equiv $top: $netlist against $file_list in $work"

# Write the netlist of a database
# The top's flow keeps its stitched design as a database only.
if [[ "$netlist" == *.odb ]]; then
    database=$netlist
    netlist=$work/$(basename "$database" .odb).v
    printf 'read_db %s\nwrite_verilog %s\n' "$database" "$netlist" > "$work/write_netlist.tcl"
    laypnr -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || { tail -20 "$work/write_netlist.log"; fail "the netlist of $database was not written"; }
    echo "equiv $top: netlist written from $database"
fi

# List the slow corner libraries that synthesis reads
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for flavour in R L SL; do
    for group in AO_ INVBUF_ OA_ SIMPLE_; do
        libraries+=("$(ls "$lib_dir"/asap7sc7p5t_${group}${flavour}VT_SS_nldm_*.lib.gz)")
    done
    libraries+=("$lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib")
done
libraries+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram7_64x256.lib")
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done

# Write the reference without the scan outputs
# Scan is inserted after synthesis, so the RTL's scan_out is the lockup latch
# fed by scan_in, while the netlist's is the end of the stitched chain.
mapfile -t sources < <(grep -v '^\s*#' "$file_list" | grep -v '^\s*$')
box_options=()
for box in "${blackboxes[@]}"; do
    box_options+=(--blackbox "$box")
done
echo "equiv $top: reference from ${#sources[@]} sources${blackboxes:+, black boxes ${blackboxes[*]}}"
gatesyn ref --top "$top" "${library_options[@]}" "${box_options[@]}" --remove-port scan_out \
    --findings "$work/inputs/findings.txt" -o "$work/inputs/reference.v" "${sources[@]}" \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; fail "the reference was not written"; }
grep -E "^(warning|x|undriven|z|latch|full_case|parallel_case|stop) " "$work/inputs/findings.txt" \
    | sed "s/^/equiv $top: finding: /" || true

# Let an x of the reference take any value where the findings name one
# A read past the end of an array, or a case without a default, is x in the
# reference and any value in the netlist, so a free x can't be matched.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$work/inputs/findings.txt"; then
    golden_x=dont_care
    echo "equiv $top: the reference holds x, which the netlist may fill with any value"
fi

# Copy the netlist without the scan outputs and the tap cells
connect_options=()
for connection in "${connections[@]}"; do
    connect_options+=(--connect "$connection")
done
python3 "$(dirname "$0")/equiv_candidate.py" "$netlist" "$work/inputs/netlist.v" --top "$top" \
    --remove-port scan_out "${connect_options[@]}" || fail "the netlist copy was not written"
cp -r "$stages" "$work/inputs/stages"

# Write the job
# scan_en is held low, the functional setting; test_mode stays free. With
# several clocks the checker can't judge pulses against one clock, so its
# control rule is off, and glitches and crossings go unchecked.
quoted_libraries=$(printf "'%s', " "${libraries[@]}")
quoted_clocks=$(printf "'%s', " "${clocks[@]}")
control_rule=on
if [ "${#clocks[@]}" -gt 1 ]; then
    control_rule=off
fi
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${quoted_clocks%, }]
control_rule: $control_rule
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: $threads
budget_wall_s: $wall_seconds
budget_rss_gb: 16
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Prove the copy equal to the reference
echo "equiv $top: proving with $threads threads, at most $wall_seconds s"
set +e
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
set -e
sed -n 's/^.*\[eqcheck\] //p' "$work/eqcheck.out" | grep -E "^(Verdict|Found difference|Error|error)" \
    | sed "s/^/equiv $top: /" || tail -5 "$work/eqcheck.out"
case $status in
    0) meaning="equivalent" ;;
    1) meaning="not equivalent" ;;
    2) meaning="no answer" ;;
    3) meaning="the netlist was refused" ;;
    4) meaning="the job, a library or the reference was refused" ;;
    *) meaning="the checker could not run" ;;
esac
echo "equiv $top: exit $status, $meaning, after $((SECONDS - start)) s"

# Accept only a proof that compared outputs
[ "$status" -eq 0 ] || fail "see $work/eqcheck.out"
compared=$(python3 -c "import json, sys; counted = json.load(open(sys.argv[1]))['counted']; \
print(counted['outputs_compared'], counted['box_pins_compared'])" "$work/report.json") \
    || fail "no report of the proof in $work"
read -r outputs box_pins <<< "$compared"
echo "equiv $top: $outputs outputs and $box_pins macro pins compared"
[ "$outputs" -gt 0 ] || fail "no output was compared"
echo "equiv $top: PASS"
