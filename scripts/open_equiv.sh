#!/usr/bin/env bash
# open_equiv.sh: sequential equivalence of a layout netlist with its
# reference, with open tools alone (Yosys and yosys-abc's dprove), where
# the project's equivalence checker gives no answer (the changed top of
# release 1.2).
#
#   open_equiv.sh --top TOP --ref REF.v --net NET.v --work DIR
#     --lib LIB... --box-lib LIB... --clock PORT... [--constant PORT=0|1]...
#     [--reset PORT=0|1... --reset-ticks N] [--timeout SECONDS]
#
# REF.v is the reference that synthesis writes for proofs (word cells), NET.v
# the netlist as tools/equiv/candidate.py writes it (scan outputs off, scan
# inputs of the boxes tied). What the proof assumes:
# - cells: combinational cells as their Liberty functions (--lib, the SEQ
#   files left out); SDFHx1/SDFHx2 and ICGx1 as scripts/open_equiv_cells.v
#   writes them from the same Liberty (a clock gate passes an edge where
#   ENA | SE was 1 at that edge);
# - clocks: ideal. Each step of the proof is one instant at which any set of
#   the --clock ports has a rising edge (an input tick_<port> for each, shared
#   by both designs); every flip-flop and every clock pin of a box follows
#   its port's tick and the enables of the clock gates on its path. A clock
#   path through other cells, an inverted clock or a latch stops the script.
#   Glitches, races and crossings are not looked for (as control_rule: off);
# - boxes (--box-lib: the tiles and SRAMs): cut at their pins. Each input pin
#   is compared at every step; each output pin is one free input shared by
#   both designs (equal inputs give equal outputs);
# - --constant ports held (scan_en=0);
# - power-up: every register of both designs holds 0 (the reference's
#   registers and the sampled bit of each scan flip-flop, whose QN is then
#   1). The claim is that from there every output and every box input pin
#   agree at every step, for every input sequence (dprove: induction after
#   latch correspondence). With --reset, a three-valued simulation of the
#   netlist from an unknown power-up, with the resets held and every clock
#   ticking for --reset-ticks steps and every other input unknown, counts the
#   registers that the reset leaves unknown. Where it leaves none, the claim
#   covers every power-up of the netlist for runs that begin with that reset
#   (the reset takes each power-up, the all-zero one too, to one state);
#   else only the all-zero power-up, and the log names the registers.
# Unused spare cells need no care: they drive nothing once scan_en is 0, and
# Yosys drops them (the log counts the flip-flops before and after).
#
# Exit: 0 equivalent, 1 not equivalent, 2 no answer (time, or dprove
# undecided), 3 refused (a step before the proof failed).
set -uo pipefail

top= ref= net= work= timeout=900 reset_ticks=0
libs=() boxes=() clocks=() constants=() resets=()
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2 ;;
    --ref) ref=$2 ;;
    --net) net=$2 ;;
    --work) work=$2 ;;
    --lib) libs+=("$2") ;;
    --box-lib) boxes+=("$2") ;;
    --clock) clocks+=("$2") ;;
    --constant) constants+=("$2") ;;
    --timeout) timeout=$2 ;;
    --reset) resets+=("$2") ;;
    --reset-ticks) reset_ticks=$2 ;;
    *) echo "open_equiv: unknown argument $1"; exit 3 ;;
  esac
  shift 2
done
[ -n "$top" ] && [ -f "$ref" ] && [ -f "$net" ] && [ -n "$work" ] && [ ${#clocks[@]} -gt 0 ] \
  || { echo "open_equiv: --top, --ref, --net, --work and --clock are required"; exit 3; }

here=$(dirname "$(realpath "$0")")
ref=$(realpath "$ref"); net=$(realpath "$net")
# the libraries may be named from the repository's folder
for i in "${!libs[@]}"; do libs[$i]=$(realpath -e "${libs[$i]}") || exit 3; done
for i in "${!boxes[@]}"; do boxes[$i]=$(realpath -e "${boxes[$i]}") || exit 3; done
mkdir -p "$work" && cd "$work" || exit 3
rm -f gold.il gate.il miter.aig verdict.txt
# yosys-abc can hang with a long TMPDIR
export TMPDIR=/tmp
start=$SECONDS

step() { # step NAME COMMAND...: runs one step into NAME.log, stops on a fault
  "${@:2}" > "$1.log" 2>&1 || { echo "open_equiv: step $1 failed (see $work/$1.log)"; tail -5 "$1.log"; exit 3; }
}

# read and flatten: the cells' models, the boxes as black boxes
read_cells=$(printf 'read_verilog -sv %s\n' "$here/open_equiv_cells.v")
for lib in "${libs[@]}"; do
  case $lib in *_SEQ_*) ;; *) read_cells+=$'\n'"read_liberty -ignore_miss_func $lib" ;; esac
done
read_boxes=$(for lib in "${boxes[@]}"; do echo "read_liberty -lib $lib"; done)
for side in ref net; do
  file=$ref; [ $side = net ] && file=$net
  cat > read_$side.ys <<EOS
$read_cells
$read_boxes
read_verilog -icells $file
hierarchy -check -top $top
proc
flatten -noscopeinfo
opt_clean
stat
write_json $side.json
EOS
  step read_$side yosys -q -l read_$side.full.log read_$side.ys
done

# clocks to enables, boxes cut, ports tied
clock_args=$(printf -- '--clock %s ' "${clocks[@]}")
constant_args=$( [ ${#constants[@]} -gt 0 ] && printf -- '--constant %s ' "${constants[@]}")
for side in ref net; do
  # shellcheck disable=SC2086
  step clocks_$side "${PYTHON:-python3}" "$here/open_equiv_clocks.py" $side.json --top "$top" $clock_args $constant_args -o ${side}_clocks.json
  cat clocks_$side.log
done

# gates and plain flip-flops; no net may be left undriven
for pair in ref:gold net:gate; do
  side=${pair%:*} name=${pair#*:}
  cat > lower_$side.ys <<EOS
read_json ${side}_clocks.json
hierarchy -top $top
rename $top $name
proc
opt_clean
dffunmap
techmap
opt_clean
check -assert
stat
write_rtlil $name.il
EOS
  step lower_$side yosys -q -l lower_$side.full.log lower_$side.ys
  echo "open_equiv: $side: $(sed -n 's/^ *\([0-9]*\) *\$_DFF_P_.*/\1/p' lower_$side.full.log | tail -1) flip-flops left once what drives nothing is dropped"
done

# what the reset leaves unknown in the netlist
power_up="all-zero power-up only"
if [ ${#resets[@]} -gt 0 ] && [ "$reset_ticks" -gt 0 ]; then
  {
    echo "read_rtlil gate.il"
    echo "hierarchy -top gate"
    echo "cd gate"
    for clock in "${clocks[@]}"; do echo "delete -port w:tick_$clock"; echo "connect -set tick_$clock 1'1"; done
    for clock in "${clocks[@]:1}"; do echo "delete -port w:$clock"; echo "connect -set $clock ${clocks[0]}"; done
    for rule in "${resets[@]}"; do echo "delete -port w:${rule%=*}"; echo "connect -set ${rule%=*} 1'${rule#*=}"; done
    echo "cd .."
    echo "opt_clean"
    echo "sim -clock ${clocks[0]} -n $reset_ticks -w"
    echo "write_rtlil gate_after_reset.il"
  } > reset.ys
  step reset yosys -q -l reset.full.log reset.ys
  unknown=$("${PYTHON:-python3}" - <<'EOS'
import re
text = open("gate_after_reset.il").read()
found = re.findall(r"attribute \\init \d+'([01xz]+)\n(?:\s*attribute[^\n]*\n)*\s*wire (?:width \d+ )?(?:\S+ \d+ )?(\S+)", text)
unknown = [(name, value.count("x")) for value, name in found if "x" in value]
for name, count in unknown:
    print(f"  {name}: {count} bits unknown after the reset")
print(sum(count for _, count in unknown))
EOS
)
  count=$(tail -1 <<< "$unknown")
  echo "$unknown" | head -n -1 > reset_unknown.txt
  if [ "$count" = 0 ]; then
    power_up="any power-up of the netlist, for runs that begin with ${reset_ticks} ticks of ${resets[*]}"
  else
    power_up="all-zero power-up only: the reset leaves $count bits of the netlist unknown (reset_unknown.txt)"
  fi
  echo "open_equiv: $power_up"
fi

# the miter, as AIGER with every register at 0
cat > miter.ys <<'EOS'
read_rtlil gold.il
read_rtlil gate.il
miter -equiv -flatten gold gate miter
hierarchy -top miter
techmap
setundef -init -zero
opt_clean
aigmap
write_aiger -zinit -map miter.map miter.aig
EOS
step miter yosys -q -l miter.full.log miter.ys

timeout "$timeout" yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v" > dprove.log 2>&1
status=$?
seconds=$((SECONDS - start))
if grep -qi "Networks are not equivalent" dprove.log; then
  verdict="NOT EQUIVALENT: $(grep -m1 -i "asserted in frame\|disproved in frame" dprove.log | sed "s/^ *//")"; code=1
elif grep -qi "Networks are equivalent" dprove.log; then
  verdict="EQUIVALENT ($power_up)"; code=0
elif [ $status -eq 124 ]; then
  verdict="NO ANSWER: dprove ran out of $timeout s"; code=2
else
  verdict="NO ANSWER: dprove ended without a verdict, exit $status (see $work/dprove.log)"; code=2
fi
echo "$top open equivalence: $verdict [$seconds s]" | tee verdict.txt
exit $code
