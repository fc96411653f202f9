Repairs after global route
==========================

Two runs of the main flow (``build/flow``). The first ended at 02:10 and was
checked with ``signoff run signoff/batiste_fst.toml --only slack,electrical``.
The second added the port buffering and slew repair below, on a newer netlist
(7,318 registers in both, RTL revised in between).

Sign-off's slack passed in the first run at every mode and corner, and its
electrical check failed twice. Two SRAM read data wires reached their
g_read registers with 1.568 and 1.513 ns of slew at the slow corner (limit
1.5 ns), and setup repair had left axi_arvalid, axi_bready and axi_wdata[8]
driving logic without a buffer. The post-route hook now opens an incremental
global route, puts a buf_2 on every input port whose net reaches anything but
buffers and inverters (clocks, test_mode and scan_en aside), runs
repair_design with 20% of each slew limit in hand, legalizes and closes the
route, and then repairs antennas as before.

==============================  ======================  ======================
Sign-off, slack and electrical  first run               second run
==============================  ======================  ======================
slack items                     42 of 42                42 of 42
electrical items                16 of 19                19 of 19
setup slack, func ss            +0.722                  +0.184
hold slack, worst (shift ff)    +0.052                  +0.050
==============================  ======================  ======================

::

  antennas: 52 input ports buffered again
  [INFO RSZ-0034] Found 1 slew violations.
  PASS  electrical   19 of 19 items passed, 192 s

The two runs differ in netlist as well, so the lower setup margin is not
put down to the repairs. The worst path moved into the descriptor table
(u_table/expected_sector[3] to u_table/release_gain[8]). 52 ports took a new
buffer where sign-off had flagged three. Why sign-off passed the other 49 was
not checked.
