#!/usr/bin/env bash
# Idle standard-cell power of the engine against full load, at TT.
# Usage, from the project root:
#   scripts/idle_power.sh TOP_NETLIST SLICE_NETLIST [TOP_SPEF [SLICE_SPEF]]
# An empty TOP_SPEF ("") gives the slice parasitics alone. Output goes to $IDLE_POWER_OUT (default
# build/sims/idle_power), and $SIM_JOBS (default 4) sets the build threads. $IDLE_POWER_PERIOD_NS (default
# the bench's own 1.176) sets the clock period of both simulations, through the bench's period_ns plusarg.
# Exit status 1 is a miss of the target, 2 a run that could not measure.
set -eEuo pipefail
trap 'echo "idle_power: cannot measure, line $LINENO failed" >&2; exit 2' ERR

if [ $# -lt 2 ]; then
    echo "usage: scripts/idle_power.sh TOP_NETLIST SLICE_NETLIST [TOP_SPEF [SLICE_SPEF]]" >&2
    exit 2
fi
top_netlist=$1
slice_netlist=$2
top_spef=${3:-}
slice_spef=${4:-}
out=${IDLE_POWER_OUT:-build/sims/idle_power}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
jobs=${SIM_JOBS:-4}
period_args=()
if [ -n "${IDLE_POWER_PERIOD_NS:-}" ]; then
    period_args=("+period_ns=$IDLE_POWER_PERIOD_NS")
fi
mkdir -p "$out"
for input in "$top_netlist" "$slice_netlist" $top_spef $slice_spef; do
    if [ ! -r "$input" ]; then
        echo "idle_power: cannot read $input" >&2
        exit 2
    fi
done

# Idle target of the specification, percent of full load
limit_pct=15

# A file is replaced only when its text changes, so an unchanged engine is not built again.
replace_if_changed() {
    if cmp -s "$1" "$2"; then
        rm "$1"
    else
        mv "$1" "$2"
    fi
}

# Escaped names become plain ones, in the copies that the simulation and OpenSTA read, because a SAIF name
# can't carry the slash of a flattened hierarchy. SPEF escapes the same names, and gets the same mapping.
# The clock tree builder names some buffers after nets (clk_steer_always_pad0), which Verilator refuses, so
# such an instance gets the suffix _cell in both copies. The renamed instances are listed in NETLIST.renamed.
plain_names() {
    perl -pe 's/\\(\S+)/($name = $1) =~ s{[^A-Za-z0-9_]}{_}g; $name/ge' "$1" \
        | RENAMED="$2.renamed.new" perl -e 'my @lines = <STDIN>;
            open(my $renamed, ">", $ENV{RENAMED}) or die;
            my @starts = grep { $lines[$_] =~ /^module\s/ } 0 .. $#lines;
            for my $module (0 .. $#starts) {
                my @body = $starts[$module] .. ($module < $#starts ? $starts[$module + 1] - 1 : $#lines);
                my %nets = map { $lines[$_] =~ /^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;/ ? ($1 => 1) : () } @body;
                for (@lines[@body]) {
                    if (/^(\s*\w+\s+)(\S+)(\s*\()/ && $1 !~ /^module\s/ && $nets{$2}) {
                        print $renamed "$2\n";
                        s/^(\s*\w+\s+)(\S+)/$1$2_cell/;
                    }
                }
            }
            print @lines' > "$2.new"
    replace_if_changed "$2.new" "$2"
    replace_if_changed "$2.renamed.new" "$2.renamed"
}

# A pin of a renamed instance is NAME:PIN, or *INDEX:PIN through the name map. Nodes inside a net of the
# same name (NAME:3) keep their name.
plain_spef_names() {
    RENAMED="$2" perl -e '
        open(my $list, "<", $ENV{RENAMED}) or die;
        my %renamed = map { chomp; ($_ => 1) } <$list>;
        my %index;
        while (<STDIN>) {
            s/(?<!\S)([A-Za-z_](?:[^\s\\:]|\\\S)*)/($name = $1) =~ m{[\\\/]} ? ($name =~ s{\\}{}gr) =~ s{[^A-Za-z0-9_]}{_}gr : $name/ge;
            $index{$1} = $2 if /^\*(\d+)\s+(\S+)\s*$/ && $renamed{$2};
            s/(?<![\w*])\*(\d+):([A-Za-z]\w*)/defined $index{$1} ? "$index{$1}_cell:$2" : "*$1:$2"/ge;
            s/(?<![\w*\/])([A-Za-z_]\w*):([A-Za-z]\w*)/$renamed{$1} ? "$1_cell:$2" : "$1:$2"/ge;
            print;
        }' < "$1" > "$3.new"
    replace_if_changed "$3.new" "$3"
}
plain_names "$top_netlist" "$out/toe_top.v"
plain_names "$slice_netlist" "$out/toe_slice.v"

if [ -n "$top_spef" ]; then
    plain_spef_names "$top_spef" "$out/toe_top.v.renamed" "$out/toe_top.spef"
    top_spef=$out/toe_top.spef
fi
if [ -n "$slice_spef" ]; then
    plain_spef_names "$slice_spef" "$out/toe_slice.v.renamed" "$out/toe_slice.spef"
    slice_spef=$out/toe_slice.spef
fi

# The top netlist becomes toe_top_cells under a toe_top wrapper, which the bench instantiates. Every input
# but the clock passes through a signal NAME_held (see tests/power/toe_power.vlt).
perl -pe 's/^module toe_top\s*\(/module toe_top_cells (/' "$out/toe_top.v" > "$out/toe_top_cells.v.new"
replace_if_changed "$out/toe_top_cells.v.new" "$out/toe_top_cells.v"
grep -q '^module toe_top_cells (' "$out/toe_top_cells.v"
perl -ne '
    $module = 1 if /^module toe_top_cells \(/;
    next unless $module;
    $module = 0 if /^endmodule/;
    $header = 1 if /^module toe_top_cells \(/;
    if ($header) { s/toe_top_cells/toe_top/; push @header, $_ }
    $header = 0 if /\);/;
    if (/^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?(\S+)\s*;/) {
        push @ports, $_;
        my ($direction, $range, $port) = ($1, $2 // "", $3);
        if ($direction eq "input" && $port ne "core_clk") {
            push @held, " wire $range${port}_held;\n assign ${port}_held = $port;\n";
            push @connections, "  .$port(${port}_held)";
        }
        else {
            push @connections, "  .$port($port)";
        }
    }
    END {
        print @header, @ports, "\n", @held, "\n toe_top_cells u_cells (\n", join(",\n", @connections), ");\n\nendmodule\n";
    }' "$out/toe_top_cells.v" > "$out/toe_top_wrapper.v.new"
replace_if_changed "$out/toe_top_wrapper.v.new" "$out/toe_top_wrapper.v"
top_netlist=$out/toe_top_cells.v
slice_netlist=$out/toe_slice.v

# Cell models
CELL_MODELS=$out/cells.v.new yosys -q -c tests/gates/asap7_cells.tcl > "$out/cells.log" 2>&1
replace_if_changed "$out/cells.v.new" "$out/cells.v"
grep -ohE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\s' "$top_netlist" "$slice_netlist" | sort -u \
    | awk '{print "module " $1 "; endmodule"}' > "$out/physical_cells.v.new" || true
replace_if_changed "$out/physical_cells.v.new" "$out/physical_cells.v"

# Gate-level bench with activity recording. The build takes 12 to 17 minutes on 3 threads and 6 GB, so it
# is skipped when no source is newer than the last one. Verilator traces the cells that synthesis named
# _123_ only with --trace-underscore.
sources=(tests/power/toe_power.vlt tb/toe_reference.sv tb/toe_tb.sv tests/power/toe_power_tb.sv
         "$out/toe_top_wrapper.v" "$top_netlist" "$slice_netlist" rtl/macro/*.sv tests/gates/asap7_clock_gate.v
         "$out/cells.v" "$out/physical_cells.v")
if [ ! -x "$out/obj/power_sim" ] || [ -n "$(find "${sources[@]}" -newer "$out/obj/power_sim")" ]; then
    rm -f "$out/obj/power_sim"
    verilator --binary --timing --trace-saif --trace-underscore -MAKEFLAGS OPT_FAST=-O1 -Wno-fatal -Wno-lint \
        -Wno-style -Wno-MULTIDRIVEN --top-module toe_tb --Mdir "$out/obj" -j "$jobs" -o power_sim "${sources[@]}" \
        > "$out/build.log" 2>&1 || { tail -n 40 "$out/build.log"; false; }
fi

# Idle run and the workload's measurement window
"$out/obj/power_sim" "${period_args[@]}" +test=idle +window=idle +saif="$out/idle.saif" > "$out/idle_sim.log" 2>&1 &
idle_job=$!
"$out/obj/power_sim" "${period_args[@]}" +test=workload +window=bench +saif="$out/workload.saif" > "$out/workload_sim.log" 2>&1
wait $idle_job
for run in idle workload; do
    if grep -q 'BENCH FAIL' "$out/${run}_sim.log" || ! grep -q '^POWER WINDOW' "$out/${run}_sim.log"; then
        tail -n 20 "$out/${run}_sim.log"
        false
    fi
    grep '^POWER \(SETUP\|WINDOW\)' "$out/${run}_sim.log"
done

# Window contents. The idle window must follow the rule writes and see no descriptor, credit return or
# reset at the ports, and the workload window must carry the sustained two descriptors per cycle each way.
for run in idle workload; do
    awk -v run="$run" '
        /^POWER SETUP/ { configured = 1 }
        /^POWER TRAFFIC/ { offered = $4; accepted = $6; sent = $8; returned = $10; reset = $12; found = 1 }
        /^POWER WINDOW/ { cycles = $7 - $5 }
        END {
            if (!found || cycles <= 0) exit 1
            printf "%s: %d cycles, %d offered, %d accepted (%.3f per cycle), %d sent (%.3f per cycle), %d credits returned, %d in reset\n",
                run, cycles, offered, accepted, accepted / cycles, sent, sent / cycles, returned, reset
            if (reset > 0) exit 1
            if (run == "idle" && (!configured || offered + accepted + sent + returned > 0)) exit 1
            if (run == "workload" && (accepted < 2 * cycles || sent < 2 * cycles)) exit 1
        }' "$out/${run}_sim.log"
done

# Verilator's SAIF counts its duration from time zero, not from the start of the dump. We set it to the
# window and give each net the rest of the window as T0.
for run in idle workload; do
    window_ps=$(awk '/^POWER WINDOW/ {printf "%d", $(NF - 1) * 1000}' "$out/${run}_sim.log")
    awk -v window="$window_ps" '
        /^\(DURATION / { print "(DURATION " window ")"; next }
        /\(T0 [0-9]+\) \(T1 [0-9]+\) \(TZ [0-9]+\) \(TX [0-9]+\)/ {
            match($0, /\(T1 [0-9]+\)/); high = substr($0, RSTART + 4, RLENGTH - 5)
            match($0, /\(TZ [0-9]+\)/); floating = substr($0, RSTART + 4, RLENGTH - 5)
            match($0, /\(TX [0-9]+\)/); unknown = substr($0, RSTART + 4, RLENGTH - 5)
            sub(/\(T0 [0-9]+\)/, "(T0 " (window - high - floating - unknown) ")")
        }
        { print }' "$out/$run.saif" > "$out/${run}_window.saif"
done

# Power of each window
for run in idle workload; do
    TOP_NETLIST=$out/toe_top.v SLICE_NETLIST=$slice_netlist TOP_SPEF=$top_spef SLICE_SPEF=$slice_spef \
    SAIF=$out/${run}_window.saif SAIF_SCOPE=toe_tb/dut/u_cells ANNOTATION=$out/${run}_annotation.txt \
        sta -no_splash -threads 1 -exit scripts/idle_power.tcl > "$out/${run}_power.log" 2>&1 &
done
wait
for run in idle workload; do
    if ! grep -q '^Total ' "$out/${run}_power.log"; then
        tail -n 20 "$out/${run}_power.log"
        false
    fi
done

# A SPEF line that names no object of the netlists, or a loaded net without parasitics, means the SPEF does
# not belong to the netlists.
if [ -n "$top_spef$slice_spef" ]; then
    if grep -q '^Warning [0-9]*: .*\.spef line' "$out/idle_power.log"; then
        grep -m 5 '^Warning [0-9]*: .*\.spef line' "$out/idle_power.log"
        false
    fi
    if ! grep -q '^parasitics missing 0$' "$out/idle_power.log"; then
        grep -m 10 '^parasitics missing' "$out/idle_power.log"
        false
    fi
    awk '$1 == "parasitics" && $2 == "unloaded" {print "SPEF: every loaded net annotated, " $3 " drivers of unloaded nets without parasitics"}' \
        "$out/idle_power.log"
fi

# At least 95% of the pins must take their activity from the simulation, as in sign-off's own power check,
# at each level on its own, because the slices hold most of the pins and would hide an untraced top.
for run in idle workload; do
    awk -v run="$run" '
        /^Annotated pins:/ { list = "annotated"; next }
        /^Unannotated pins:/ { list = "unannotated"; next }
        list == "" || !/^ / { next }
        {
            level = $NF ~ /^u_slice[0-3]\// ? "slices" : "top"
            total[level]++
            if (list == "annotated" && $1 == "saif") annotated[level]++
        }
        END {
            status = 0
            split("top slices", levels)
            for (k = 1; k <= 2; k++) {
                level = levels[k]
                share = total[level] > 0 ? 100 * annotated[level] / total[level] : 0
                printf "%s %s: %d of %d pins annotated from the simulation (%.1f%%)\n", run, level, annotated[level], total[level], share
                if (share < 95) status = 1
            }
            exit status
        }' "$out/${run}_annotation.txt"
done

# Sequential, combinational and clock groups. The SRAMs' macro group is left out of both windows.
standard_cells() {
    awk '$1 == "Sequential" || $1 == "Combinational" || $1 == "Clock" {sum += $5} END {printf "%.4f", 1000 * sum}' "$1"
}
macros() {
    awk '$1 == "Macro" {printf "%.4f", 1000 * $5}' "$1"
}
idle=$(standard_cells "$out/idle_power.log")
load=$(standard_cells "$out/workload_power.log")
printf '%-10s %18s %18s\n' window "cells (mW)" "SRAMs, left out"
printf '%-10s %18s %18s\n' idle "$idle" "$(macros "$out/idle_power.log")"
printf '%-10s %18s %18s\n' workload "$load" "$(macros "$out/workload_power.log")"
unextracted=()
[ -n "$top_spef" ] || unextracted+=(top)
[ -n "$slice_spef" ] || unextracted+=(slices)
if [ ${#unextracted[@]} -gt 0 ]; then
    echo "estimate: no extracted parasitics for the ${unextracted[*]}"
fi
verdict=$(awk -v idle="$idle" -v load="$load" -v limit="$limit_pct" 'BEGIN {
    if (load <= 0) { print "none"; exit }
    ratio = 100 * idle / load
    printf "idle %.2f%% of full load, limit %d%%\n", ratio, limit
    print (ratio > limit ? "miss" : "met")
}')
if [ "$verdict" = none ]; then
    echo "idle_power: no full-load power" >&2
    exit 2
fi
echo "$verdict" | head -n 1
if [ "$(echo "$verdict" | tail -n 1)" = miss ]; then
    echo "IDLE POWER FAIL"
    exit 1
fi
echo "IDLE POWER PASS"
