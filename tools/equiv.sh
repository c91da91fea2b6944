#!/bin/bash
# proves a level's placed or routed netlist equal to its RTL:
#   tools/equiv.sh LEVEL NETLIST SYNTH_FOLDER SOURCES...
# eqcheck refuses links and inputs in its working folder, so the job runs in
# the real build folder with its inputs one folder below. EQUIV_WORK names
# another work folder than equiv/ beside the netlist, EQUIV_SLICE_LIB the
# slice's view for the top, and EQUIV_THREADS the threads of each job
set -e -u -o pipefail
level="$1"
netlist="$2"
synth="$3"
shift 3
work="$(realpath -m "${EQUIV_WORK:-$(dirname "$netlist")/equiv}")"
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$(realpath "$synth/stages")" "$work/in/stages"

lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
libs=()
for vt in RVT LVT SLVT; do
    for group in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        libs+=("$lib_dir/asap7sc7p5t_$group")
    done
done
boxes=()
case "$level" in
    bisf_slice)
        for macro in fakeram_256x64 fakeram7_64x256 fakeram_32x46; do
            libs+=("$lib_dir/$macro.lib")
        done
        ;;
    bisf_top)
        libs+=("$(realpath "${EQUIV_SLICE_LIB:-$(dirname "$netlist")/../bisf_slice/views/bisf_slice_slow.lib}")")
        boxes=(--blackbox bisf_slice)
        ;;
esac
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
sources=()
for source in "$@"; do
    sources+=("$(realpath "$source")")
done

# scan_out is tied low in the RTL and carries the stitched chains in layout,
# so it is left out of the reference and of copies of both netlists
gatesyn ref --top "$level" "${lib_args[@]}" "${boxes[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
drop_scan_out() {
    python3 - "$level" "$1" "$2" "${3:-}" <<'PY'
import re, sys
level, source, copy, tie = sys.argv[1:]
text = open(source).read()
head = re.search(r"(module\s+" + level + r"\s*\()(.*?)(\)\s*;)", text, re.S)
if not head:
    sys.exit(f"{source}: no module {level}")
ports = [port.strip() for port in head.group(2).split(",")]
if "scan_out" not in ports:
    sys.exit(f"{source}: no port scan_out")
kept = ",\n    ".join(port for port in ports if port != "scan_out")
text = text[:head.start()] + head.group(1) + kept + head.group(3) + text[head.end():]
text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{source}: no declaration of scan_out")
# at the top the chains enter each slice at its scan_in pins, which the
# stitching rewires, so the copies for the second job hold those pins low
if level == "bisf_top" and tie:
    text, count = re.subn(r"\.scan_in\(\s*\{[^}]*\}\s*\)", ".scan_in(8'b00000000)", text)
    if count != 8:
        sys.exit(f"{source}: {count} slices with scan_in, expected 8")
open(copy, "w").write(text)
PY
}
drop_scan_out "$synth/../synth.v" "$work/in/synth.v"
drop_scan_out "$synth/../synth.v" "$work/in/synth_tied.v" tie
drop_scan_out "$netlist" "$work/in/net.v" tie

# the reference writes x where the RTL leaves a value open (reads past the end
# of the 40-entry tracker arrays by a 6-bit index, unique cases without a
# default), and any value is correct there; without such findings an x must
# match exactly
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# the synthesized netlist against the RTL, guided by the synthesis stages,
# then the placed netlist against the synthesized one; both from reset, as the
# chains' head and lockup latches have no partner in a register-by-register job
lib_list=$(printf "'%s', " "${libs[@]}")
from_reset="mode: replace
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset"
write_job() {
    local job="$1" golden="$2" candidate="$3" claim="$4"
    cat > "$work/$job.yaml" <<JOB
input_paths:
  - [$golden]
  - [$candidate]
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
$claim
clock: [clk, ring_clk]
control_rule: off
constants: {scan_en: 0}
ignored_cells: [TAPCELL_ASAP7_75t_R, FILLER_ASAP7_75t_R, FILLERxp5_ASAP7_75t_R, FILLER_ASAP7_75t_L, FILLERxp5_ASAP7_75t_L, FILLER_ASAP7_75t_SL, FILLERxp5_ASAP7_75t_SL]
threads: ${EQUIV_THREADS:-4}
budget_wall_s: 180
report_json: $job.json
log_file: $job.log
JOB
}
write_job synth "'in/ref.v', 'in/ref.v.boxes'" "'in/synth.v', 'in/ref.v.boxes'" "$from_reset
golden_x: $golden_x
coarse_cells: true
hints: ['in/stages']"
write_job placed "'in/synth_tied.v', 'in/ref.v.boxes'" "'in/net.v', 'in/ref.v.boxes'" "$from_reset"

cd "$work"
for job in synth placed; do
    start=$SECONDS
    status=0
    eqcheck --config $job.yaml > $job.out 2>&1 || status=$?
    tail -1 $job.out
    echo "$job: exit $status after $((SECONDS - start)) s"
    if [ $status -ne 0 ]; then
        exit $status
    fi
done
