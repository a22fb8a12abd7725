#!/bin/bash
# ============================================================================
# scan_hop_proof.sh
# Proof of the func-mode false path on the scan hops
# ============================================================================
# Usage: scan_hop_proof.sh [--level slice|top] [--OPTION VALUE]...

set -uo pipefail
export LC_ALL=C

root=$(cd "$(dirname "$0")/.." && pwd)
level=slice
netlist=""
slice_netlist=$root/build/qar_slice/final.v
out=""
time_limit=1800

fail() {
  echo "FAIL: scan_hop ${level:-?}: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "option $1 needs a value"
  case $1 in
    --level)         level=$2 ;;
    --netlist)       netlist=$2 ;;
    --slice-netlist) slice_netlist=$2 ;;
    --out)           out=$2 ;;
    --timeout)       time_limit=$2 ;;
    *)               fail "unknown option $1" ;;
  esac
  shift 2
done

case $level in
  slice) netlist=${netlist:-$root/build/qar_slice/final.v} ;;
  top)   netlist=${netlist:-$root/build/qar_top/final.v} ;;
  *)
    wrong=$level
    level=""
    fail "--level must be slice or top, not '$wrong'"
    ;;
esac
out=${out:-$root/build/scan_hop/$level}
[[ $time_limit =~ ^[1-9][0-9]*$ ]] || fail "--timeout must be a positive number of seconds, not $time_limit"

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------

tools=(timeout awk sed sort grep readlink yosys iverilog vvp)
if [ "$level" = top ]; then
  tools+=(python3)
fi
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

source "$root/scripts/cell_models.sh" || fail "cannot read scripts/cell_models.sh"
script=$root/scripts/scan_hop_$level.tcl

for file in "${kit_logic[@]}" "$kit_empty" "$kit_sequential" "$cells" "$cell_bench" "$macro" \
            "$script" "$netlist"; do
  [ -s "$file" ] || fail "missing or empty file $file"
done
netlist=$(readlink -f "$netlist")

# The top netlist can carry its own empty qar_slice, which then serves as the
# black box. Otherwise the slice netlist gives the ports.
netlists=()
if [ "$level" = top ]; then
  if ! grep -qE '^[[:space:]]*module[[:space:]]+qar_slice[[:space:]]*[(;#]' "$netlist"; then
    [ -s "$slice_netlist" ] || fail "missing or empty file $slice_netlist"
    netlists+=("$(readlink -f "$slice_netlist")")
  fi
fi
netlists+=("$netlist")

mkdir -p "$out" || fail "cannot create $out"
out=$(readlink -f "$out")
rm -rf "$out/cells"
rm -f "$out"/*.log "$out"/*.txt "$out"/*.json "$out"/*.rpt
start=$SECONDS

# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

# The kit ships models of the R flavor only. The L and SL cells share their
# functions, so their models are the R models renamed. yosys-slang reads a
# module under `celldefine as a black box, so the markers are removed from
# every copy of the kit's logic.
mkdir -p "$out/cells"
models=()
for flavor in R L SL; do
  sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" -e '/^[[:space:]]*`(end)?celldefine/d' \
    "${kit_logic[@]}" "$kit_empty" > "$out/cells/logic_$flavor.v" \
    || fail "cannot write the $flavor logic models"
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" "$cells" > "$out/cells/sequential_$flavor.v" \
    || fail "cannot write the $flavor sequential models"
  models+=("$out/cells/logic_$flavor.v" "$out/cells/sequential_$flavor.v")
done
models+=("$macro")

check_cell_models "$out"

# ----------------------------------------------------------------------------
# Yosys
# ----------------------------------------------------------------------------

(cd "$out" && HOP_MODELS="${models[*]}" HOP_NETLIST="${netlists[*]}" \
  timeout "$time_limit" yosys -q -l yosys.log -c "$script" > yosys_console.log 2>&1)
status=$?
[ $status -ne 124 ] || fail "yosys timed out after $time_limit s, log in $out/yosys.log"
if [ $status -ne 0 ]; then
  reason=$(cat "$out/yosys.log" "$out/yosys_console.log" 2> /dev/null | grep -m1 -E ': error: |ERROR')
  fail "yosys exited with $status: ${reason:-no message}, log in $out/yosys.log"
fi
grep -qx 'scan_hop finished' "$out/finished.txt" 2> /dev/null \
  || fail "yosys did not reach the end of $script, log in $out/yosys.log"

report=$out/scan_hop.rpt
problems=()

# ============================================================================
# Slice
# ============================================================================

if [ "$level" = slice ]; then
  for file in inputs enable_cone held_cone held_reached held_ports; do
    [ -f "$out/$file.txt" ] || fail "yosys wrote no $file.txt"
  done
  for ((bit = 0; bit < 8; bit++)); do
    [ -f "$out/free_cone_$bit.txt" ] && [ -f "$out/free_reached_$bit.txt" ] \
      || fail "yosys wrote no cone of scan_in[$bit]"
  done
  bits=$(grep -c . "$out/inputs.txt")
  [ "$bits" -eq 8 ] || fail "the netlist has $bits scan_in bits, expected 8"

  # ------------------------------------------------------------------------
  # State elements of the netlist
  # ------------------------------------------------------------------------

  # Instances as "type name", from the netlist as written by OpenROAD and
  # Yosys, with escaped names unescaped as Yosys gives them
  awk '
    /^[ \t]*(module|input|output|inout|wire|assign|endmodule|reg|supply0|supply1)[ \t(]/ { next }
    match($0, /^[ \t]*[A-Za-z_][A-Za-z0-9_$]*[ \t]+(\\[^ \t]+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\(/) {
      text = substr($0, RSTART, RLENGTH)
      sub(/^[ \t]+/, "", text)
      sub(/[ \t]*\($/, "", text)
      split(text, field, /[ \t]+/)
      sub(/^\\/, "", field[2])
      print field[1], field[2]
    }' "$netlist" > "$out/instances.txt"
  [ -s "$out/instances.txt" ] || fail "no cell instance found in $netlist"

  # The state elements are the cells of the own sequential models and the
  # register file macro
  grep -hoE '^[[:space:]]*module[[:space:]]+[A-Za-z0-9_]+_ASAP7_75t_R' "$cells" \
    | awk '{ sub(/_ASAP7_75t_R$/, "", $2); print $2 }' | sort -u > "$out/state_kinds.txt"
  echo fakeregfile_128x64 >> "$out/state_kinds.txt"
  awk 'NR == FNR { kind[$1] = 1; next }
       { base = $1; sub(/_ASAP7_75t_(R|L|SL)$/, "", base) }
       base in kind { print }' "$out/state_kinds.txt" "$out/instances.txt" > "$out/state_instances.txt"
  scan_flops=$(awk '$1 ~ /^SDFH/ { n++ } END { print n + 0 }' "$out/instances.txt")
  [ "$scan_flops" -ge 1 ] || fail "no SDFH flop in $netlist"

  # Pins of state elements among the wires of a cone, as "name pin type".
  # Flattened cell pins are wires named instance.pin, and instance names can
  # hold dots themselves.
  state_pins() {
    awk 'NR == FNR { kind[$2] = $1; next }
      {
        name = $0
        sub(/^qar_slice\//, "", name)
        if (!match(name, /\.[^.]+$/)) next
        instance = substr(name, 1, RSTART - 1)
        if (instance in kind) print instance, substr(name, RSTART + 1), kind[instance]
      }' "$out/state_instances.txt" "$1"
  }

  # Cells of a selection, named by the instance whose model holds them
  cell_names() {
    awk 'NR == FNR { kind[$2] = $1; next }
      {
        name = $0
        sub(/^qar_slice\//, "", name)
        instance = name
        sub(/^\$driver\$/, "", instance)
        sub(/\.[^.]+$/, "", instance)
        if (instance in kind) print instance " (" kind[instance] ")"
        else print name
      }' "$out/state_instances.txt" "$1"
  }

  # ------------------------------------------------------------------------
  # scan_en held at 0
  # ------------------------------------------------------------------------

  # The cone must start from every scan input, or an empty result means nothing
  ports=$(grep -cE '^qar_slice/scan_in\[[0-7]\]$' "$out/held_cone.txt")
  [ "$ports" -eq 8 ] || fail "the cone with scan_en at 0 starts from $ports of 8 scan_in bits, see $out/held_cone.txt"
  held_cells=$(grep -c . "$out/held_reached.txt")
  if [ "$held_cells" -gt 0 ]; then
    names=$(cell_names "$out/held_reached.txt" | sort -u | head -n 4 | paste -sd ',' | sed 's/,/, /g')
    problems+=("with scan_en at 0, scan_in still reaches $held_cells state element(s): $names")
  fi
  held_outputs=$(grep -c . "$out/held_ports.txt")
  if [ "$held_outputs" -gt 0 ]; then
    names=$(sed 's#^qar_slice/##' "$out/held_ports.txt" | sort | head -n 4 | paste -sd ',' | sed 's/,/, /g')
    problems+=("with scan_en at 0, scan_in still reaches $held_outputs output port(s): $names")
  fi
  state_pins "$out/held_cone.txt" | sort > "$out/held_pins.txt"
  held_nets=$(grep -c . "$out/held_cone.txt")

  # ------------------------------------------------------------------------
  # scan_en free
  # ------------------------------------------------------------------------

  printf "%-4s %-42s %-20s %-9s %s\n" bit "state pin reached, scan_en free" cell reached "pins left at 0" > "$report"
  for ((bit = 0; bit < 8; bit++)); do
    state_pins "$out/free_cone_$bit.txt" | sort > "$out/free_pins_$bit.txt"
    pins=$(grep -c . "$out/free_pins_$bit.txt")
    reached=$(grep -c . "$out/free_reached_$bit.txt")
    read -r instance pin kind < "$out/free_pins_$bit.txt"
    list=$(awk '{ print $1 "." $2 }' "$out/free_pins_$bit.txt" | head -n 4 | paste -sd ',' | sed 's/,/, /g')
    if [ "$pins" -ne 1 ]; then
      problems+=("scan_in[$bit] reaches $pins state element pins with scan_en free, expected the SI pin of one SDFH: ${list:-none}")
    elif [ "$pin" != SI ] || [[ $kind != SDFH* ]]; then
      problems+=("scan_in[$bit] reaches $instance.$pin ($kind) with scan_en free, expected the SI pin of an SDFH")
    fi
    [ "$reached" -ge 1 ] || problems+=("scan_in[$bit] reaches no state element with scan_en free")
    held=$(awk 'NR == FNR { free[$1 " " $2] = 1; next } ($1 " " $2) in free { print $2 }' \
      "$out/free_pins_$bit.txt" "$out/held_pins.txt" | paste -sd ',')
    printf "%-4s %-42s %-20s %-9s %s\n" "$bit" "${list:-none}" "${kind:-}" "$reached" "${held:--}" >> "$report"
  done

  # SE pins on scan_en, for information
  enable_pins=$(state_pins "$out/enable_cone.txt" | awk '$2 == "SE" && $3 ~ /^SDFH/' | grep -c .)
  {
    echo
    echo "scan_en at 0: the cone of scan_in holds $held_nets nets, $held_cells state elements and $held_outputs output ports"
    echo "scan_en free: $enable_pins of $scan_flops SDFH SE pins lie in the fan-out of scan_en"
    echo "pins left at 0 are wires of the flattened models, which no cell reads while no state element is reached"
  } >> "$report"
  cat "$report"

  if [ "${#problems[@]}" -gt 0 ]; then
    printf '%s\n' "${problems[@]}" > "$out/problems.txt"
    fail "${problems[0]} (${#problems[@]} problems, listed in $out/problems.txt)"
  fi
  echo "scan_hop slice: passed, 8 scan inputs reach no state element and no output with scan_en at 0, $((SECONDS - start)) s"
  exit 0
fi

# ============================================================================
# Top
# ============================================================================

[ -f "$out/slices.txt" ] || fail "yosys wrote no slices.txt"
for file in free.json held.json; do
  [ -s "$out/$file" ] || fail "yosys wrote no $file"
done

timeout "$time_limit" python3 - "$out/free.json" "$out/held.json" > "$out/judge.txt" 2> "$out/judge.log" <<'EOF'
import json
import re
import sys

SLICE = re.compile(r"^g_slice\[(\d+)\]\.u_slice$")
PASSING = {"$buf", "$pos", "$_BUF_"}
INVERTING = {"$not", "$_NOT_"}


def load(path):
    with open(path) as handle:
        return json.load(handle)["modules"]["qar_top"]


def slices(module):
    found = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "qar_slice":
            match = SLICE.match(name)
            found[int(match.group(1)) if match else name] = (name, cell)
    return found


def drivers(module):
    table = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                table[bit] = ("port", name if len(port["bits"]) == 1 else f"{name}[{index}]")
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for index, bit in enumerate(bits):
                    table[bit] = ("cell", name, pin, index)
    return table


# Source of a bit through buffers and inverters, with the inverter count
def trace(module, table, bit):
    inversions = 0
    for _ in range(1000):
        if isinstance(bit, str):
            return f"constant {bit}", inversions
        source = table.get(bit)
        if source is None:
            return "nothing", inversions
        if source[0] == "port":
            return f"port {source[1]}", inversions
        _, name, pin, index = source
        cell = module["cells"][name]
        if cell["type"] in PASSING | INVERTING:
            inversions += cell["type"] in INVERTING
            bit = cell["connections"]["A"][index]
            continue
        return f"{name} {pin}[{index}] ({cell['type']})", inversions
    return "a loop", inversions


free = load(sys.argv[1])
held = load(sys.argv[2])
free_slices = slices(free)
held_slices = slices(held)
problems = []

if sorted(held_slices, key=str) != list(range(8)):
    problems.append(f"found slices {sorted(held_slices, key=str)}, expected g_slice[0..7].u_slice")

# Slice scan enables
free_table = drivers(free)
held_table = drivers(held)
for index in sorted(held_slices, key=str):
    name, cell = held_slices[index]
    bits = cell["connections"].get("scan_en", [])
    if len(bits) != 1:
        problems.append(f"{name} has {len(bits)} scan_en bits")
        continue
    value = bits[0] if isinstance(bits[0], str) else "net"
    print(f"enable {name} {value}")
    if value == "net":
        source, inversions = trace(held, held_table, bits[0])
        problems.append(f"with scan_en at 0, {name} scan_en is not constant, "
                        f"driven from {source} through {inversions} inverters")
    elif value != "0":
        problems.append(f"with scan_en at 0, {name} scan_en is {value}, not 0")
for index in sorted(free_slices, key=str):
    name, cell = free_slices[index]
    bits = cell["connections"].get("scan_en", [])
    if len(bits) != 1:
        problems.append(f"{name} has {len(bits)} scan_en bits")
        continue
    source, inversions = trace(free, free_table, bits[0])
    print(f"enable_source {name} {source}, {inversions} inverters")

# Hops, for information only
for index in sorted(free_slices, key=str):
    name, cell = free_slices[index]
    bits = cell["connections"].get("scan_in", [])
    if len(bits) != 8:
        print(f"hop {name} has {len(bits)} scan_in bits")
        continue
    for bit in range(8):
        source, inversions = trace(free, free_table, bits[bit])
        if isinstance(index, int):
            expected = f"port scan_in[{bit}]" if index == 0 else \
                f"g_slice[{index - 1}].u_slice scan_out[{bit}] (qar_slice)"
            mark = "as stitched" if source == expected else "other"
        else:
            mark = "other"
        print(f"hop {name} scan_in[{bit}] {mark}: {source}, {inversions} inverters")

for problem in problems:
    print(f"problem {problem}")
print("verdict", "fail" if problems else "pass")
EOF
status=$?
[ $status -ne 124 ] || fail "the netlist judge timed out, log in $out/judge.log"
[ $status -eq 0 ] || fail "the netlist judge exited with $status, log in $out/judge.log"
verdict=$(awk '$1 == "verdict" { print $2 }' "$out/judge.txt")
case $verdict in
  pass|fail) ;;
  *) fail "the netlist judge gave no verdict, log in $out/judge.log" ;;
esac
mapfile -t problems < <(sed -n 's/^problem //p' "$out/judge.txt")
if [ "$verdict" = fail ] && [ "${#problems[@]}" -eq 0 ]; then
  fail "the netlist judge failed without a reason, see $out/judge.txt"
fi

# A pass needs its evidence, one line a slice with scan_en at 0
if [ "$verdict" = pass ]; then
  zeros=$(awk '$1 == "enable" && $2 ~ /^g_slice\[[0-7]\]\.u_slice$/ && $3 == "0" { print $2 }' \
    "$out/judge.txt" | sort -u | grep -c .)
  [ "$zeros" -eq 8 ] || fail "the netlist judge passed with $zeros of 8 slices shown at 0, see $out/judge.txt"
fi

{
  printf "%-22s %-14s %s\n" slice "scan_en at 0" "scan_en free, driven from"
  awk '$1 == "enable" { held[$2] = $3 }
       $1 == "enable_source" { name = $2; $1 = ""; $2 = ""; sub(/^ +/, ""); source[name] = $0 }
       END { for (name in source) printf "%-22s %-14s %s\n", name, (name in held ? held[name] : "-"), source[name] }' \
    "$out/judge.txt" | sort
  echo
  stitched=$(grep -c '^hop .* as stitched:' "$out/judge.txt")
  total=$(grep -c '^hop ' "$out/judge.txt")
  echo "hops: $stitched of $total slice scan inputs are driven as stitched, from the previous slice's scan_out or the top's scan_in"
  grep '^hop ' "$out/judge.txt" | grep -v ' as stitched: ' | sed 's/^hop /  /'
} > "$report"
cat "$report"
sed -n 's/^hop //p' "$out/judge.txt" > "$out/hops.rpt"
echo "every slice scan input and its driver: $out/hops.rpt"

if [ "$verdict" = fail ]; then
  printf '%s\n' "${problems[@]}" > "$out/problems.txt"
  fail "${problems[0]} (${#problems[@]} problems, listed in $out/problems.txt)"
fi
echo "scan_hop top: passed, scan_en of the 8 slices is 0 with the port at 0, $((SECONDS - start)) s"
