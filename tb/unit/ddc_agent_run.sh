#!/bin/sh
# ====================================================================
# ddc_agent_run.sh  build and run the DDC agent unit bench
# ====================================================================
# Run from the project root. Fault runs pass when the agent reports the
# injected fault.

set -e

build=build/ddc_agent/unit
mkdir -p "$build"

verilator --binary --timing -Wno-fatal --top ddc_agent_tb -Mdir "$build/obj" \
    tb/ddc_agent.sv tb/unit/ddc_agent_tb.sv > "$build/build.log" 2>&1

"$build/obj/Vddc_agent_tb" > "$build/normal.log" 2>&1 || true
if grep -q "BENCH PASS" "$build/normal.log" && ! grep -q "Error" "$build/normal.log"; then
    echo "normal   pass"
else
    echo "normal   FAIL"
    status=1
fi

# ---------------------------------------------------------------------
# Fault runs
# ---------------------------------------------------------------------

check_fault() {
    "$build/obj/Vddc_agent_tb" "+fault=$1" > "$build/fault$1.log" 2>&1 || true
    if grep -q "ddc_agent: .*$2" "$build/fault$1.log"; then
        echo "fault $1  pass"
    else
        echo "fault $1  FAIL"
        status=1
    fi
}

check_fault 1 "while the master sends 1"
check_fault 2 "bus not idle at START"
check_fault 3 "SDA changed to . while SCL is high"

exit ${status:-0}
