Four-state check of the control outputs after reset
===================================================

``make xcheck`` runs ``tb/xcheck_tb.sv`` on the RTL in the four-state simulator. Both resets are
asserted for four fabric cycles with every input at a known value, then released, and for 200 pixel
cycles after that ``out_valid``, ``out_last``, ``out_bad``, ``ahb_hreadyout`` and ``ahb_hresp`` must
never be unknown. The SRAM models start unknown, as real macros do.

On the RTL of commit 015bc6f the check passed::

    XCHECK PASS

To see that the check can fail, the same bench was run with ``+skip_reset``, which never asserts
either reset, so the flops keep their unknown start values::

    ERROR: tb/xcheck_tb.sv:71: out_last is unknown at 1797000
    ERROR: tb/xcheck_tb.sv:71: out_bad is unknown at 1797000
    XCHECK FAIL: 600 unknown control outputs

The check covers the ports only. It does not show that internal state is known, and it does not run
the AHB bus or any traffic.
