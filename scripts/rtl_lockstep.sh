#!/usr/bin/env bash
# ============================================================================
# rtl_lockstep.sh                RTL against gate netlist, cycle by cycle
# ============================================================================

# Usage: scripts/rtl_lockstep.sh [--break] [--part N]... [--cpus LIST] [NETLIST]
# Exit status 0 on a pass and 1 on a fail. With --break, 1 when both damaged
# netlists are caught and 2 when the self-test itself goes wrong. Each part
# runs on its own core from LIST (0-12 unless given).

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
damage=0

fail() {
    echo "$*"
    echo "LOCKSTEP FAIL"
    [ $damage -eq 1 ] && { echo "Self-test did not run to a verdict"; exit 2; }
    exit 1
}

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

parts=13
netlist=""
selected=()
cpus=0-12
while [ $# -gt 0 ]; do
    case $1 in
        # Self-test: two damaged copies of the netlist, each of which must
        # fail. In the first, one gate in the packer's write data path takes
        # another function and the comparison must see it. In the second,
        # one staging register bit keeps its reset value and the register
        # map checks on the netlist side must see it.
        --break)
            damage=1
            shift ;;
        --part)
            [[ ${2:-} =~ ^[0-9]+$ ]] && [ "$2" -lt $parts ] \
                || fail "--part takes 0 to $((parts - 1))"
            selected+=("$2")
            shift 2 ;;
        --cpus)
            [ -n "${2:-}" ] || fail "--cpus takes a core list"
            cpus=$2
            shift 2 ;;
        -*)
            fail "unknown option $1" ;;
        *)
            [ -z "$netlist" ] || fail "more than one netlist given"
            netlist=$1
            shift ;;
    esac
done

[ ${#selected[@]} -gt 0 ] || selected=($(seq 0 $((parts - 1))))

cores=()
for range in ${cpus//,/ }; do
    [[ $range =~ ^([0-9]+)(-([0-9]+))?$ ]] || fail "core list $cpus not understood"
    cores+=($(seq "${BASH_REMATCH[1]}" "${BASH_REMATCH[3]:-${BASH_REMATCH[1]}}"))
done
[ ${#cores[@]} -ge ${#selected[@]} ] \
    || fail "${#selected[@]} parts need as many cores, $cpus gives ${#cores[@]}"

netlist=${netlist:-$root/build/flow/results/ihp-sg13g2/dve/base/1_2_yosys.v}
[ -f "$netlist" ] || fail "netlist $netlist not found"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
cd "$root"

# ----------------------------------------------------------------------------
# Tools and models
# ----------------------------------------------------------------------------

for tool in iverilog vvp perl python3 timeout taskset; do
    command -v $tool >/dev/null || fail "$tool not found"
done

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$cells/sg13g2_udp.v"
    "$cells/sg13g2_stdcell.v"
)
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "model $model not found"
done

mapfile -t rtl < <(python3 -c '
import json
for name in json.load(open("design.json"))["files"]:
    print(name)
')
[ ${#rtl[@]} -gt 0 ] || fail "design.json gives no RTL file list"
for file in tb/dve_lockstep_tb.sv tb/dve_tb_common.svh "${rtl[@]}"; do
    [ -f "$file" ] || fail "$file not found"
done

work=build/lockstep/$([ $damage -eq 1 ] && echo break || echo base)
[ ${#selected[@]} -eq $parts ] || work=$work-part$(IFS=-; echo "${selected[*]}")
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
echo "Netlist   $netlist"
echo "Work      $work"

# ----------------------------------------------------------------------------
# Damage for the self-test
# ----------------------------------------------------------------------------

# Bits 0 and 1 of the packer's port data register take each other's data.
# That register feeds A_DIN of both segment buffers and, through them,
# dif_data. Swapping flop inputs needs no knowledge of the mapped gates.
damage_packer() {
    perl -0777 -i -ne '
        my %flop;
        for my $bit (0, 1) {
            ($flop{$bit}) = /(sg13g2_dfrbpq_\d \\u_pack\.port_data\[$bit\]\S*\s+\(.*?\);)/s
                or die "no flop for u_pack.port_data[$bit]\n";
        }
        my %data;
        for my $bit (0, 1) {
            ($data{$bit}) = $flop{$bit} =~ /\.D\(([^)]*?)\s*\)/ or die "flop $bit has no D\n";
        }
        for my $bit (0, 1) {
            (my $damaged = $flop{$bit}) =~ s/\.D\([^)]*\)/.D($data{1 - $bit} )/;
            s/\Q$flop{$bit}\E/$damaged/ or die "cannot rewire flop $bit\n";
        }
        print STDERR "Damage    u_pack.port_data[0] and [1] take each other\x27s data\n";
        print;
    ' "$1"
}

# Bit 5 of the CLASS_THRESHOLD_2 staging register takes its own output as
# data, so it holds its reset value of 0. The read-back patterns of part 8
# set it.
damage_register() {
    perl -0777 -i -ne '
        my ($flop) = /(sg13g2_dfrbpq_\d \\u_apb\.staging_class_threshold_2\[5\]\S*\s+\(.*?\);)/s
            or die "no flop for u_apb.staging_class_threshold_2[5]\n";
        my ($output) = $flop =~ /\.Q\(([^)]*?)\s*\)/ or die "flop has no Q\n";
        (my $damaged = $flop) =~ s/\.D\([^)]*\)/.D($output )/ or die "flop has no D\n";
        s/\Q$flop\E/$damaged/ or die "cannot rewire the flop\n";
        print STDERR "Damage    $output takes its own output as data\n";
        print;
    ' "$1"
}

# ----------------------------------------------------------------------------
# Netlist copies
# ----------------------------------------------------------------------------

# The netlist's top takes another name so that the RTL dve can stand beside it.
copies=(netlist)
[ $damage -eq 1 ] && copies=(packer register)
for copy in "${copies[@]}"; do
    perl -pe 's/^module dve\(/module dve_netlist(/' "$netlist" >"$work/$copy.v" \
        || fail "cannot copy the netlist"
    [ "$(grep -c '^module dve_netlist(' "$work/$copy.v")" -eq 1 ] \
        || fail "no top module dve in $netlist"
    [ $damage -eq 1 ] || continue
    damage_$copy "$work/$copy.v" 2>"$work/$copy-damage.log"
    status=$?
    cat "$work/$copy-damage.log"
    [ $status -eq 0 ] || fail "damaged copy $copy not made"
done

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

start=$(date +%s)
for copy in "${copies[@]}"; do
    taskset -c "$cpus" timeout 60 iverilog -g2012 -DFUNCTIONAL -I tb -s dve_lockstep_tb \
        -o "$work/$copy.vvp" \
        tb/dve_lockstep_tb.sv "${rtl[@]}" "$work/$copy.v" "${models[@]}" \
        >"$work/$copy-compile.log" 2>&1
    status=$?
    [ $status -eq 0 ] || {
        grep -v 'sorry: ifnone' "$work/$copy-compile.log" | head -20
        fail "compile of $copy failed (status $status)"
    }
done
echo "Compile   $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------

# The stimulus is cut into thirteen parts that run side by side, one a core,
# each from its own power-on reset. Parts 0 to 5 take the workload and budget
# cases and parts 6 to 12 the other runs of the main testbench, resets in
# traffic among them. Part 7 ends with the 2-4-8 segment of the modes run,
# and part 12 is the status saturation run. In one run Icarus would need
# about 50 minutes for the gate netlist. The longest part, 12, takes about
# 850 s on one core of a busy machine, most of it in its noise segments. The
# limit of a part is the guard against a hung simulation and leaves room for
# a loaded machine (DVE_LOCKSTEP_LIMIT sets it, in seconds). Each part's time
# is printed.
part_limit=${DVE_LOCKSTEP_LIMIT:-1800}

simulate() {
    local copy=$1
    shift
    local pids=()
    local index=0
    for part in "$@"; do
        (
            begin=$(date +%s)
            taskset -c ${cores[$index]} timeout $part_limit vvp -n "$work/$copy.vvp" \
                +part=$part >"$work/$copy-part$part.log" 2>&1
            status=$?
            echo $(( $(date +%s) - begin )) >"$work/$copy-part$part.seconds"
            exit $status
        ) &
        pids+=($!)
        index=$((index + 1))
    done
    statuses=()
    for pid in "${pids[@]}"; do
        wait $pid
        statuses+=($?)
    done
}

start=$(date +%s)
simulate "${copies[0]}" "${selected[@]}"

compared=0
mismatched=0
broken=""
for index in "${!selected[@]}"; do
    part=${selected[$index]}
    status=${statuses[$index]}
    log=$work/${copies[0]}-part$part.log
    grep -E "^(MISMATCH|BENCH|part )" "$log"
    echo "part $part ran $(cat "$work/${copies[0]}-part$part.seconds" 2>/dev/null || echo '?') s" \
        "of $part_limit s"
    cycles=$(sed -n "s/^part $part: .* \([0-9][0-9]*\) cycles compared.*/\1/p" "$log")
    compared=$((compared + ${cycles:-0}))
    grep -q "^MISMATCH" "$log" && mismatched=$((mismatched + 1))
    if [ $status -ne 0 ]; then
        broken="$broken part $part stopped with status $status$([ $status -eq 124 ] \
            && echo " (time limit)");"
    elif ! grep -q "^LOCKSTEP PASS" "$log" || grep -q "^LOCKSTEP FAIL" "$log"; then
        broken="$broken part $part failed;"
    fi
done
echo "Simulate  $(( $(date +%s) - start )) s, $compared cycles compared"

if [ $damage -eq 1 ]; then
    [ $mismatched -gt 0 ] || {
        echo "Self-test broken: the damaged packer was not caught ($broken )"
        exit 2
    }
    echo "Self-test: the damaged packer mismatched in $mismatched of ${#selected[@]} parts"

    simulate register 8
    log=$work/register-part8.log
    grep -E "^(MISMATCH|BENCH|part )" "$log"
    grep -q "^BENCH ERROR netlist register " "$log" || {
        echo "Self-test broken: the damaged register bit was not caught by the register map checks"
        exit 2
    }
    echo "Self-test: the damaged register bit failed the register map checks in part 8"
    echo "LOCKSTEP FAIL"
    exit 1
fi

[ -z "$broken" ] || fail "${broken%;}, see $work"
echo "LOCKSTEP PASS"
exit 0
