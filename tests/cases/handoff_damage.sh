#!/usr/bin/env bash
# Usage: tests/cases/handoff_damage.sh CASE FOLDER
# FOLDER holds links to the good hand-off set. The case damages its own copy
# of one view and prints any settings for the check (ENV) and an extended
# regular expression that one FAIL line of the check must match (EXPECT).
set -euo pipefail

name=$1
folder=$2

# Replaces the link with a copy of its file passed through a sed script.
edit() {
  local file=$folder/$1 script=$2
  local source
  source=$(readlink -f "$file")
  rm -f "$file"
  sed -E "$script" "$source" > "$file"
  if cmp -s "$source" "$file"; then
    echo "$1: the edit changed nothing" >&2
    exit 1
  fi
}

case $name in
  lef_direction)
    edit lef/thp_top.lef '/^  PIN irq$/,/^  END irq$/ s/DIRECTION OUTPUT ;/DIRECTION INPUT ;/'
    echo 'EXPECT ^FAIL lef pins: 1 direction \(irq input, netlist output\)'
    ;;
  lef_pin_missing)
    edit lef/thp_top.lef '/^  PIN scan_out\[19\]$/,/^  END scan_out\[19\]$/d'
    echo 'EXPECT ^FAIL lef pins: 1 missing \(scan_out\[19\]\); 1 bus width \(scan_out 19, netlist 20\)'
    ;;
  lef_size)
    edit lef/thp_top.lef 's/^(  SIZE )([0-9.]+)( BY .*)$/\1999.99\3/'
    echo 'EXPECT ^FAIL lef size: 999.990 x [0-9.]+ um \(target: die '
    ;;
  lef_unparsed)
    edit lef/thp_top.lef 's/^(  SIZE .*)$/\1\n  SIZE AROUND 1 ;/'
    echo 'EXPECT ^FAIL lef: line [0-9]+ unparsed: SIZE AROUND 1 ;'
    ;;
  liberty_direction)
    edit lib/thp_top_typ.lib '/^    pin\("irq"\) \{$/,/direction/ s/direction : output;/direction : input;/'
    echo 'EXPECT ^FAIL liberty typ pins: 1 direction \(irq input, netlist output\)'
    ;;
  liberty_bus_narrow)
    edit lib/thp_top_slow.lib '/^  type \("s_axis_tuser"\) \{$/,/^  \}$/ { s/bit_width : 16;/bit_width : 15;/; s/bit_from : 15;/bit_from : 14;/ }'
    echo 'EXPECT ^FAIL liberty slow (loads|pins): '
    ;;
  liberty_cut)
    source=$(readlink -f "$folder/lib/thp_top_fast.lib")
    rm "$folder/lib/thp_top_fast.lib"
    head -c $(( $(stat -c %s "$source") / 2 )) "$source" > "$folder/lib/thp_top_fast.lib"
    echo 'EXPECT ^FAIL liberty fast loads: '
    ;;
  netlist_port_removed)
    edit verilog/thp_top.v '1,/^ *wire / { /^ +irq,$/d; /^ output irq;$/d }'
    echo 'EXPECT ^FAIL lef pins: 1 extra \(irq\)'
    ;;
  pin_order_missing)
    rm "$folder/pins/thp_top_pin_order.csv"
    echo 'EXPECT ^FAIL pin order: missing '
    ;;
  pin_order_unparsed)
    edit pins/thp_top_pin_order.csv 's/^(hclk,input,)north,/\1middle,/'
    echo 'EXPECT ^FAIL pin order: line [0-9]+ unparsed: hclk,input,middle,'
    ;;
  pin_order_direction)
    edit pins/thp_top_pin_order.csv 's/^hclk,input,/hclk,output,/'
    echo 'EXPECT ^FAIL pin order pins: 1 direction \(hclk output, netlist input\)'
    ;;
  pin_table_stale)
    table=$(cd "$(dirname "$0")/../.." && pwd)/doc/pin_order.inc
    sed -E '0,/^ +1, ``/ s/^( +1, ``)[^`]+/\1no_such_pin/' "$table" > "$folder/pin_order.inc"
    if cmp -s "$table" "$folder/pin_order.inc"; then
      echo "pin_order.inc: the edit changed nothing" >&2
      exit 1
    fi
    echo "ENV PIN_ORDER_TABLE=$folder/pin_order.inc"
    echo 'EXPECT ^FAIL pin table: pin_order.inc: 1 of [0-9]+ lines differ from the written table, first line [0-9]+'
    ;;
  sdc_source)
    edit sdc/thp_top_func.sdc 's|^(current_design .*)$|\1\nsource /opt/signoff/sdc.tcl|'
    echo 'EXPECT ^FAIL sdc func loads: sources a file: source /opt/signoff/sdc.tcl'
    ;;
  sdc_unknown_pin)
    edit sdc/thp_top_shift.sdc '0,/-reference_pin \[get_pins \{[^}]*\}\]/ s//-reference_pin [get_pins {no_such_register\/CLK}]/'
    echo 'EXPECT ^FAIL sdc shift loads: '
    ;;
  spare_renamed)
    edit verilog/thp_partition.v '0,/^ *sg13g2_buf_4 spare_0_buf4 \(/ s//sg13g2_buf_4 spare_0_bufx4 (/'
    echo 'EXPECT ^FAIL spares thp_partition: slow SPEF 1 missing \(spare_0_bufx4\), 1 extra \(spare_0_buf4\)'
    ;;
  database_missing)
    echo "ENV HANDOFF_TOP=$folder/no_build"
    echo 'EXPECT ^FAIL lef size: stopped with exit status '
    ;;
  *)
    echo "unknown case $name" >&2
    exit 1
    ;;
esac
