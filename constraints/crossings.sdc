# Asynchronous inputs and clock-domain crossings, shared by every mode

# Reset pins
# rst_core_n has no clock of its own and only feeds two-flop reset
# synchronizers, so its delay is bounded to one core period and never held.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# Same as rst_core_n, no hold requirement on an asynchronous pin.
set_false_path -hold -from [get_ports rst_core_n]
# rst_ring_n also reaches synchronizers only, so it gets the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_ring_n]
# Same as rst_ring_n above.
set_false_path -hold -from [get_ports rst_ring_n]

# First stages of the two-flop synchronizers
# Every cse_sync names its first register stage1. Only handshake and
# reset-state signals of the other clock reach one.
proc first_stages {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[string match {*.stage1*/D} [get_full_name $pin]]} { lappend found $pin }
  }
  return $found
}
set core_sync_inputs [first_stages clk_core]
set ring_sync_inputs [first_stages clk_ring]

# Ring to core requests
# An update or capture request enters clk_core through a synchronizer. The wire
# is bounded to one core period so that the first stage sees a clean edge.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to $core_sync_inputs
# The two clocks have no phase relation, so hold across them means nothing.
set_false_path -hold -from [get_clocks clk_ring] -to $core_sync_inputs

# Core to ring acknowledge and reset state
# The acknowledge and the core's reset state enter clk_ring through
# synchronizers, bounded like the requests.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $ring_sync_inputs
# No phase relation between the clocks, as for the requests.
set_false_path -hold -from [get_clocks clk_core] -to $ring_sync_inputs

# Configuration image into the core
# The ring holds its image and operation still from the request until the
# acknowledge, and at a ring reset until a ring cycle after the request falls.
# The core loads them only at a start, which needs the synchronized request
# high, so two synchronizer stages or more after the request rises and less
# than three core cycles after it falls. One core period keeps the data settled
# well before that load.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Held data are sampled only while stable, so there is no hold requirement.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Status and reference words into the ring
# The core holds the captured words still from the acknowledge until the next
# request, and the ring loads them two synchronizer stages after the
# acknowledge, so the same bound applies.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Held data again, sampled only while stable.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
