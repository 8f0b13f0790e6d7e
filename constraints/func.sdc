# Snowbell-RFA functional mode

# Periods in ps. A speed grade sets LINE_PERIOD_PS and CLIENT_PERIOD_PS, as a Tcl or an environment
# variable; the defaults are the periods of the 1.0 GHz block.
proc period_setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set line_period [period_setting LINE_PERIOD_PS 1000]
set client_period [period_setting CLIENT_PERIOD_PS 1250]

# Line clock
create_clock -name clk_line -period $line_period [get_ports clk_line]
set_clock_uncertainty -setup 30 [get_clocks clk_line]
set_clock_uncertainty -hold 8 [get_clocks clk_line]

# Client clock
create_clock -name clk_cli -period $client_period [get_ports clk_cli]
set_clock_uncertainty -setup 38 [get_clocks clk_cli]
set_clock_uncertainty -hold 8 [get_clocks clk_cli]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Mode select
# Hold scan_mode low so that each root mux passes its functional clock and the reset synchronizers are live.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low so that every regional gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# Hold the scan inputs low, as the tester leaves them outside shift. They reach only scan inputs of flops.
set_case_analysis 0 [get_ports scan_in*]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because the kit gives them a typical view only. A derivative with another SRAM
# names it in DERATED_SRAM, since a name that matches no cell would leave its SRAMs at the 5% OCV alone.
set derated_sram [period_setting DERATED_SRAM fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$derated_sram]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$derated_sram]

# Budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set line_outside [at_mean_arrival clk_line]
set client_outside [at_mean_arrival clk_cli]
set apb_outside [at_mean_arrival pclk]

# Line port
set line_inputs [get_ports {line_valid line_strip* line_data*}]
set_input_delay {*}$line_outside -max 400 $line_inputs
set_input_delay {*}$line_outside -min 0 $line_inputs

# Decoder ports
set decoder_outputs [get_ports dec_out_*]
set_output_delay {*}$line_outside -max 450 $decoder_outputs
set_output_delay {*}$line_outside -min 0 $decoder_outputs
set decoder_inputs [get_ports dec_in_*]
set_input_delay {*}$line_outside -max 450 $decoder_inputs
set_input_delay {*}$line_outside -min 0 $decoder_inputs

# Client port
set client_outputs [get_ports {cli_valid cli_data*}]
set_output_delay {*}$client_outside -max 550 $client_outputs
set_output_delay {*}$client_outside -min 0 $client_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan outputs
# Time each scan output against the clock of the chain that ends on it, with 40% of that period outside.
# Each chain stays in one domain, but placement decides which port it reaches. The outputs are tied
# low until the chains are stitched, and the line clock stands in for them until then.
set client_tails [lmap register [all_registers -clock clk_cli] {get_full_name $register}]
set apb_tails [lmap register [all_registers -clock pclk] {get_full_name $register}]
foreach port [get_ports scan_out*] {
  set outside $line_outside
  set budget [expr {0.4 * $line_period}]
  foreach tail [get_fanin -to $port -flat -startpoints_only -only_cells] {
    if {[get_full_name $tail] in $client_tails} {
      set outside $client_outside
      set budget [expr {0.4 * $client_period}]
    } elseif {[get_full_name $tail] in $apb_tails} {
      set outside $apb_outside
      set budget 4000
    }
  }
  set_output_delay {*}$outside -max $budget $port
  set_output_delay {*}$outside -min 0 $port
}

# Resets
# Each reset pin only clears the first two flops of its own synchronizer, which retimes the release.
# Bound it to one period of that clock, and drop the hold check, since release is asynchronous to the clock.
set_max_delay $line_period -ignore_clock_latency -from [get_ports rst_line_n]
set_false_path -hold -from [get_ports rst_line_n]
set_max_delay $client_period -ignore_clock_latency -from [get_ports rst_cli_n]
set_false_path -hold -from [get_ports rst_cli_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Clock crossings
# Every crossing ends on the first stage of a two-flop synchronizer, or on a register whose
# enable or select comes from one. Each is bounded to the period of the faster clock of its pair,
# which keeps bus bits and held data within one cycle of each other, and has no hold relation.

# Find the first stages of the synchronizers that a clock drives
proc synchronizer_inputs {clock} {
  set stages {}
  foreach register [all_registers -clock $clock] {
    if {[string match *.sync_first* [get_full_name $register]]} {
      lappend stages $register
    }
  }
  return $stages
}
set line_sync [synchronizer_inputs clk_line]
set client_sync [synchronizer_inputs clk_cli]
set apb_sync [synchronizer_inputs pclk]

# Line to client: write pointer, writer readiness and lock state
# Bound the line signals into the client synchronizers, which are asynchronous to them.
set_max_delay $line_period -ignore_clock_latency -from [get_clocks clk_line] -to $client_sync
set_false_path -hold -from [get_clocks clk_line] -to $client_sync

# Line to client: FIFO entries, read only where the synchronized write pointer shows them written
set fifo_entries [get_cells u_cli_fifo.entry_data*]
# Bound the FIFO entries into the client read registers, since they cross without synchronizers.
set_max_delay $line_period -ignore_clock_latency -from $fifo_entries -to [get_clocks clk_cli]
set_false_path -hold -from $fifo_entries -to [get_clocks clk_cli]

# Client to line: read pointer and reader readiness
# Bound the client signals into the line synchronizers, which are asynchronous to them.
set_max_delay $line_period -ignore_clock_latency -from [get_clocks clk_cli] -to $line_sync
set_false_path -hold -from [get_clocks clk_cli] -to $line_sync

# APB to line: request, flags and the held request fields taken once the request toggle is seen
set line_handshake [concat $line_sync [get_cells {u_counters_line.take_* u_counters_line.g_config.take_*}]]
# Bound the APB handshake into the line domain, which is asynchronous to it.
set_max_delay $line_period -ignore_clock_latency -from [get_clocks pclk] -to $line_handshake
set_false_path -hold -from [get_clocks pclk] -to $line_handshake

# APB to client: request, flags and the held request address
set client_handshake [concat $client_sync [get_cells u_counters_cli.take_*]]
# Bound the APB handshake into the client domain, which is asynchronous to it.
set_max_delay $client_period -ignore_clock_latency -from [get_clocks pclk] -to $client_handshake
set_false_path -hold -from [get_clocks pclk] -to $client_handshake

# Line and client to APB: acknowledges, flags, reset states, status and the held read data
set apb_handshake [concat $apb_sync [get_cells u_apb_regs.apb_prdata*]]
# Bound the line domain's answers into the APB domain, which is asynchronous to it.
set_max_delay $line_period -ignore_clock_latency -from [get_clocks clk_line] -to $apb_handshake
set_false_path -hold -from [get_clocks clk_line] -to $apb_handshake
# Bound the client domain's answers into the APB domain, which is asynchronous to it.
set_max_delay $client_period -ignore_clock_latency -from [get_clocks clk_cli] -to $apb_handshake
set_false_path -hold -from [get_clocks clk_cli] -to $apb_handshake
