# Scan shift mode

set core_period 10000
set axi_period 10000
set intake_budget 3000
set engine_budget 3000
set axi_budget 3000
set test_budget 3000

set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]

# Hold scan_en high so that every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join $sdc_dir boundary.sdc]
source [file join $sdc_dir core_ports.sdc]
source [file join $sdc_dir axi_ports.sdc]
source [file join $sdc_dir test_ports.sdc]
source [file join $sdc_dir resets.sdc]
