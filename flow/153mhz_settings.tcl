# ============================================================================
# 153mhz_settings.tcl : flow settings of the 153.6 MHz speed grade
# ============================================================================
# Read after flow/settings.tcl when the grade is built (make SPEED_GRADE=153)

# The configuration register's revision code is a second set of tie pairs,
# which a metal-only change can move like the ID word's (run r25; the test
# change eco/153mhz_change moved two of them in run r26)
set revision_codes {u_regs.u_rev u_regs.g_config.u_rev}

# Each memory output bit's registers against its pin, on a net kept from
# repair (flow/capture.tcl). The slow view leaves about 0.3 ns of the period
# for wire, load and skew on a memory read (architecture section 15.2). In
# run r25 the grade placed without it kept +0.047 ns, its worst path starting
# at a 1x strip capture register placed among its readers with 0.15 pF on
# its output; placed against the pins, the strip reads kept +0.49 and
# +0.51 ns and the stage after them +0.28 and +0.33 ns.
set capture_at_pins 1

# A register that legalization leaves outside the capture check's bounds
# (its near edge in the first four rows outside the halo, its centre within
# 12 um of the pin along the edge) is set on sites within them. Three
# registers of strip 1 went 13.7 to 23.7 um along the row in release 1.7's
# first layout of the grade (run r27).
set capture_rows  4
set capture_reach 12.0

# Memory clock pins two buffer stages nearer the root than their leaf net
# (flow/macro_clock.tcl), so the memories launch before the capture
# registers they feed. In run r25's capture trial the memories' clock pins
# arrived at 1.34 to 1.46 ns against 1.73 ns at the flops, which the strip
# reads' +0.49 ns above includes, with hold at the fast corner at +0.070 ns.
set macro_clock_advance 2

# Port nets kept from repair once each port has its buffer. In the first
# layout of release 1.6 the placement's repair took core_rst_n's buffer out,
# and the port met an AND gate directly (run r26).
set hold_port_nets 1

# Clock tree skew limit of the derivative. At release 1.4's 0.15 ns the first
# layout of release 1.6 drew 18.736 mW in the sustained workload, above the
# grade's goal of 18.67 mW, 2.778 mW of it in the clock network; laid out
# again at 0.25 ns it drew 18.594 mW, 2.629 mW in the clock network, with
# hold at the fast corner at +0.071 ns and port skew at 0.067 ns (run r26).
set cts_max_skew 0.25

# Repair aims 0.2 ns past zero. The flow's extraction is the rules' nominal
# one, while sign-off times the slow corner with 1.12 times its capacitance:
# in the first layout of release 1.6 the flow kept +0.484 ns and sign-off
# +0.149 ns, on a 1x memory-test capture register of strip 0 driving
# 0.28 pF with a slew of 1.74 ns. With the margin, sign-off keeps +0.196 ns
# and no pin over its slew limit, where without it one net of the butterfly
# was over (run r26).
set setup_margin 0.2
