# Functional mode at 1.125 GHz

set core_period 888.885
set axi_period [expr {2 * $core_period}]
set intake_budget 430
set engine_budget 530
set axi_budget 750
set test_budget 530

set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]

# Hold scan_en low so that only functional paths are timed. The layout flow sets
# scan_enable_free to 1 to time the shift paths at these clocks too, so that hold repair covers them.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

source [file join $sdc_dir boundary.sdc]
source [file join $sdc_dir core_ports.sdc]
source [file join $sdc_dir axi_ports.sdc]
source [file join $sdc_dir test_ports.sdc]
source [file join $sdc_dir resets.sdc]
