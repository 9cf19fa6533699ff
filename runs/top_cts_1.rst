Top, first clock tree
=====================

Run: ``do-4_1_cts`` of the flow at seven threads on the fifth placement
(commit 097ea3c), with the tile's views from its signed-off run, twice:
first with the flow's constraints as they stood, then with ``scan_en``
given ten core periods (commit 7d22cb1). Both runs were stopped in the
timing repair after the tree, so the top has no ``4_cts.odb`` yet.

The tree was built: the 48 SRAM clock pins left it and came back through
a buffer each, the 8 tiles and the clock gates formed the macro branch
(146 sinks), and 5,309 registers the register branch, with 149 delay
buffers to balance them. A trial of the same tree on the third
placement put the registers at 700 to 850 ps, the tile pins at 570 to
661 ps (the tiles' own insertion delay is about 190 ps at SS) and the
clock gates' clock pins anywhere from 79 to 777 ps.

The repair after the tree then met::

   [INFO RSZ-0094] Found 24056 endpoints with setup violations.
          0* | ... | -754.646 | -19850.8 | -3822934.0 |  24056 | clone_1_u_band_writer/g_queue[15].u_second_gate.u_cell/ENA
        970* | ... | -319.674 |  -6421.1 | -2911837.2 |  24056 | u_input_port/skid_data_1[21]$_DFF_P_/SE

Two causes show in its worst endpoints:

- Scan-enable pins. The flow's own constraints leave ``scan_en`` free so
  that the chains' SI paths are timed, and its delay relative to
  ``fabric_clk`` also falls under the bound between the two clock
  domains, so every SE pin of the core domain was held to one core
  period behind a tree of 27,000 loads. Ten core periods did not lift
  that bound. Sign-off times ``scan_en`` in the shift mode at 10 ns and
  holds it at 0 in the functional mode, so the flow's file now leaves
  its paths untimed.
- Clock-gate enables. The tool puts the clock gates on the macro branch
  with the tiles, which reaches them up to 200 ps ahead of the registers
  that drive their enables, so each gate's enable check loses that much.
  The gates need to join the register branch, as the SRAMs now do.
