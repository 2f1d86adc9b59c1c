Early sign-off of the placed design
===================================

``make early`` ran the early sign-off on the placed DEF of the RTL at commit
004c107 (32 lanes) with the project's sign-off configuration. The lock, the
exceptions and the constrained checks passed. The sdc check failed on ports
that no ``[[timing.port]]`` entry of the limits names in that mode::

    FAIL  sdc          18 of 22 items passed
          fail driver/func: clk, ring_clk, ring_rst_n and 2 more: driven by sg13g2_buf_2, and no [[timing.port]] gives its driver
          fail load/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives load_ff (the SDC has 20)
          fail driver/shift: scan_clk: driven by sg13g2_buf_2, and no [[timing.port]] gives its driver
          fail load/shift: ring_out_data[0], ring_out_data[10], ring_out_data[11] and 71 more: no [[timing.port]] gives load_ff (the SDC has 20)

Every switching input needs a driving cell and every output a load, and the
check takes both only from an entry that names the port in that mode. The
limits name the sample, symbol and ring ports in functional mode and the scan
ports in shift mode only, so the clock and reset inputs, and each mode's
other outputs, have no entry. Leaving their drivers and loads out fails the
same items the other way round ("no set_driving_cell"). Port delays meet the
same rule, so each mode gives delays only to its own ports, holds the other
mode's inputs by case analysis and bounds the other mode's outputs with
set_max_delay.

With one more entry in the configuration, after the locked ones, and the
kit's Liberty named for the 512x64 SRAM (run record "SRAM read-data load
limit"), the same run passes its checks (SIGNOFF PARTIAL)::

    [[timing.port]]
    name = "*"
    driver = "sg13g2_buf_2"
    load_ff = 20

    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          22 of 22 items passed

The sign-off configuration has since taken both additions. With it, the
early run on the placed design of the RTL at commit e108e72 (the RTL's own
24 lanes) passed its checks as they stand::

    PASS  lock         2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    SIGNOFF PARTIAL ctr (not signed off): 4 passed; not applicable: placement
