#!/bin/bash
set -u
placed=$1
synthesized=$(dirname "$placed")/1_synth.odb
work=build/flow/check_negative
mkdir -p $work

run_check() {
    PLACED_ODB=$1 FLOW_CONFIG=$2 SYNTH_ODB=$synthesized \
        openroad -exit -no_init -threads 4 flow/check_floorplan.tcl > $3 2>&1
}

expect_failure() {
    local name=$1 log=$2 status=$3 pattern=$4
    if [ "$status" -eq 0 ] || ! grep -q "^FAIL: $pattern" "$log"; then
        echo "negative test $name: the check did not fail on '$pattern' (exit $status, $log)"
        exit 1
    fi
    echo "negative test $name: failed as expected (exit $status)"
    grep "^FAIL:" "$log"
}

run_check "$placed" flow/config.mk $work/good.log
if [ $? -ne 0 ]; then
    echo "negative tests not run: the check fails on the design as built ($work/good.log)"
    exit 1
fi

sed 's/^export MAX_ROUTING_LAYER = M7$/export MAX_ROUTING_LAYER = M8/' flow/config.mk > $work/config_m8.mk
run_check "$placed" $work/config_m8.mk $work/layer.log
expect_failure layer $work/layer.log $? "flow setting MAX_ROUTING_LAYER is M7"

cat > $work/move_pin.tcl <<TCL
read_db $placed
place_pin -pin_name fe_valid -layer M4 -location {0 40} -force_to_die_boundary
write_db $work/moved_pin.odb
TCL
openroad -exit -no_init $work/move_pin.tcl > $work/move_pin.log 2>&1 || { echo "could not move the pin ($work/move_pin.log)"; exit 1; }
run_check $work/moved_pin.odb flow/config.mk $work/pin.log
expect_failure pin $work/pin.log $? "pins on the north edge fe_valid"

cat > $work/cut_supply.tcl <<TCL
read_db $placed
set inst [lindex [[ord::get_db_block] getInsts] 100]
foreach iterm [\$inst getITerms] {
    if {[[\$iterm getMTerm] getSigType] eq "POWER"} {
        \$iterm disconnect
    }
}
write_db $work/cut_supply.odb
TCL
openroad -exit -no_init $work/cut_supply.tcl > $work/cut_supply.log 2>&1 || { echo "could not cut the supply ($work/cut_supply.log)"; exit 1; }
run_check $work/cut_supply.odb flow/config.mk $work/supply.log
expect_failure supply $work/supply.log $? "every supply pin on a supply net"

cat > $work/move_outline.tcl <<TCL
read_db $placed
set block [ord::get_db_block]
set die [odb::Rect]
\$die init 0 0 350000 88793
\$block setDieArea \$die
write_db $work/moved_outline.odb
TCL
openroad -exit -no_init $work/move_outline.tcl > $work/move_outline.log 2>&1 || { echo "could not move the outline ($work/move_outline.log)"; exit 1; }
run_check $work/moved_outline.odb flow/config.mk $work/outline.log
expect_failure outline $work/outline.log $? "die at the frozen outline"

cat > $work/pin_over_sram.tcl <<TCL
read_db $placed
set sram [[ord::get_db_block] findInst u_sram_d0.u_ram]
set x [expr {([[\$sram getBBox] xMin] + [[\$sram getBBox] xMax]) / 2000.0}]
place_pin -pin_name fe_valid -layer M5 -location [list \$x 88.793] -force_to_die_boundary
write_db $work/pin_over_sram.odb
TCL
openroad -exit -no_init $work/pin_over_sram.tcl > $work/pin_over_sram.log 2>&1 || { echo "could not move the pin ($work/pin_over_sram.log)"; exit 1; }
run_check $work/pin_over_sram.odb flow/config.mk $work/pin_sram.log
expect_failure pin_over_sram $work/pin_sram.log $? "fe and ldpc pins off the srams"
