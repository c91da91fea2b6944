#!/bin/bash
# proves a level's placed netlist equal to its RTL:
#   tools/equiv.sh LEVEL NETLIST SYNTH_FOLDER SOURCES...
# eqcheck refuses links and inputs in its working folder, so the job runs in
# the real build folder with its inputs one folder below
set -u -o pipefail
level="$1"
netlist="$2"
synth="$3"
shift 3
work="$(realpath -m "$(dirname "$netlist")/equiv")"
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$(realpath "$synth/stages")" "$work/in/stages"

lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
libs=()
for vt in RVT LVT; do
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
        libs+=("$(realpath "$(dirname "$netlist")/../bisf_slice/views/bisf_slice_slow.lib")")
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

gatesyn ref --top "$level" "${lib_args[@]}" "${boxes[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

lib_list=$(printf "'%s', " "${libs[@]}")
cp "$synth/../synth.v" "$work/in/synth.v"

# the synthesized netlist against the RTL, guided by the synthesis stages;
# then the placed netlist against the synthesized one, register by register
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
ignored_cells: [TAPCELL_ASAP7_75t_R]
threads: 4
budget_wall_s: 1200
report_json: $job.json
log_file: $job.log
JOB
}
write_job synth "'in/ref.v', 'in/ref.v.boxes'" "'in/synth.v', 'in/ref.v.boxes'" "mode: replace
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
golden_x: free
coarse_cells: true
hints: ['in/stages']"
write_job placed "'in/synth.v', 'in/ref.v.boxes'" "'in/net.v', 'in/ref.v.boxes'" "registers: paired"

cd "$work" || exit 1
for job in synth placed; do
    eqcheck --config $job.yaml > $job.out 2>&1
    status=$?
    tail -2 $job.out
    if [ $status -ne 0 ]; then
        exit $status
    fi
done
