#!/usr/bin/env bash
# Scan shift simulation of the tile or partition netlist with Icarus Verilog
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-tile}
out_dir=${SCAN_DIR:-build/scan}/$level
kit_models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN FAIL: $level, $*"
  exit 1
}

case $level in
  partition) tile=0 ;;
  tile) tile=1 ;;
  *) fail "the level is partition or tile" ;;
esac
for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -d "$kit_models" ] || fail "no kit cell models at $kit_models"
mkdir -p "$out_dir"

# Routed databases where the flow has written them, else the placed ones
database() {
  if [ -f build/$1/final.odb ]; then
    echo build/$1/final.odb
  else
    echo build/$1/placed.odb
  fi
}
partition_db=${SCAN_PARTITION_DB:-$(database partition)}
tile_db=${SCAN_TILE_DB:-$(database tile)}
databases=$partition_db
[ $tile = 1 ] && databases="$databases $tile_db"

# Netlists
netlists=
for db in $databases; do
  [ -f "$db" ] || fail "no database $db"
  case $db in
    */final.odb) ;;
    *) echo "Note: $db is not routed" ;;
  esac
  netlist=$out_dir/$(basename "$(dirname "$db")")_$(basename "$db" .odb).v

  # A net that keeps a port's name after the port has moved to another net becomes that
  # port in the Verilog, with two drivers, and its chain then reads unknown
  cat > "$out_dir/write_netlist.tcl" << TCL
read_db $db
set block [ord::get_db_block]
foreach net [\$block getNets] {
  set port [\$block findBTerm [\$net getName]]
  if {\$port ne "NULL" && [\$port getNet] ne \$net} {
    puts "Note: net [\$net getName] is not on the port of its name, and the netlist merges the two"
  }
}
write_verilog $netlist
TCL
  openroad -exit -no_init -no_splash "$out_dir/write_netlist.tcl" > "$out_dir/write_netlist.log" 2>&1 ||
    { cat "$out_dir/write_netlist.log"; fail "could not write the netlist of $db"; }
  grep '^Note' "$out_dir/write_netlist.log" || true
  netlists="$netlists $netlist"
done

# Scan flops: the partition's, once for each copy at the tile
count_flops() {
  awk -v module=$2 '$1 == "module" { inside = ($2 == module) } inside && $1 ~ /^SDF/ { n++ } END { print n + 0 }' "$1"
}
partition_netlist=$(echo $netlists | cut -d' ' -f1)
flops=$(count_flops "$partition_netlist" jcp_partition)
if [ $tile = 1 ]; then
  tile_netlist=$(echo $netlists | cut -d' ' -f2)
  copies=$(awk '$1 == "jcp_partition" { n++ } END { print n + 0 }' "$tile_netlist")
  flops=$((flops * copies + $(count_flops "$tile_netlist" jcp_tile)))
fi
[ "$flops" -gt 0 ] || fail "the netlists hold no scan flop"

# Kit cell models in every Vt flavour, one file a cell for the library search. The kit
# ships RVT models only, and the other flavours differ only in name. Each model's timing
# section is left out, and its delayed inputs are wired to the inputs in its place,
# because those gates only serve timing checks and doubled the run time.
rm -rf "$out_dir/cells"
mkdir -p "$out_dir/cells"
for flavour in R L SL; do
  for file in "$kit_models"/asap7sc7p5t_*.v "$kit_models"/empty.v; do
    awk -v dir="$out_dir/cells" -v flavour=$flavour '
      /^(module|primitive) / {
        name = $2
        sub(/[(;].*/, "", name)
        if ($1 == "primitive" && flavour != "R") { skip = 1; next }
        line = $0
        if ($1 == "module") { sub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour, name); sub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour, line) }
        file = dir "/" name ".v"
        print "`timescale 1ns/10ps" > file
        print line >> file
        inside = 1
        next
      }
      skip { if ($1 == "endprimitive") skip = 0; next }
      inside && /\/\/ Timing/ { timing = 1; next }
      timing { if ($1 == "endspecify") timing = 0; next }
      inside && $1 == "wire" && $2 ~ /^delayed_/ && !/__bar/ {
        print >> file
        gsub(/wire|[,;]/, "")
        for (i = 1; i <= NF; i++) print "\tassign " $i " = " substr($i, 9) ";" >> file
        next
      }
      inside { print >> file }
      $1 == "endmodule" || $1 == "endprimitive" { if (inside) close(file); inside = 0 }' "$file"
  done
done

# Build and run. Our own models of the clock gate and the macros come before the kit's.
if ! iverilog -g2012 -o "$out_dir/scan.vvp" -s jcp_scan_tb -P jcp_scan_tb.TILE=$tile -y "$out_dir/cells" \
    tb/jcp_scan_tb.sv models/*.sv $netlists > "$out_dir/compile.log" 2>&1; then
  tail -20 "$out_dir/compile.log"
  fail "Icarus could not build the netlist"
fi
vvp -n "$out_dir/scan.vvp" +flops=$flops > "$out_dir/sim.log" 2>&1 || true
cat "$out_dir/sim.log"

verdict=$(grep '^SCAN ' "$out_dir/sim.log" | tail -n 1 | cut -d: -f1)
[ "$verdict" = "SCAN PASS" ] || { [ "$verdict" = "SCAN FAIL" ] || fail "the simulation gave no verdict"; exit 1; }
