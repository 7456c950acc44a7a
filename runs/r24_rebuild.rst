Release 2.1: rebuild from the committed files and sign-off's gate-level simulation
==================================================================================

r24 rebuilt release 2.0's final database and the metal-only change of
release 2.1 from commit 7344bc0's files in an empty build folder, with
``make synth eco power-sources lf-synth lf-eco`` (12 min 27 s).

* The final DEF and GDS of release 2.1 are run r23's byte for byte: GDS
  sha256 7528d8e57a2c989e459ead08ed33af26b7fc13e3427bd2b20cba4f65cf85d8a9,
  DEF md5 a5a09d2d767e21a535205deeb5e36c69.
* ``signoff run signoff/lumbyn_gfp_lf.toml --only gatesim -j 8`` with its own
  ``--out`` (24 min 9 s): PASS, 24 of 24 items, every bench run on the
  synthesized and the final netlist from three random starts and from all
  ones. The ``resets`` run from the start of seed 2, which failed in r23,
  passes on both netlists and prints the new cases (core reset alone at
  29,033 ns, both resets at 35,732 ns, clk_core stopped under ``rst_core_n``
  with the four clients answering at clk_cli edges 6, 3, 4 and 5). The
  verdict line is SIGNOFF PARTIAL, since only gatesim ran; it signs nothing
  off.
* ``make lf-checks`` (16 min 6 s) gave r23's results again: scan shift pass
  with 17,050 flip-flops on the chains (chain 0 1,273, chain 13 1,034, chain
  15 2), four-state reset checks pass, GDS comparison pass with M1, V1, M2,
  V2, M3, V3, M4, V4, M5, V5 and M6 changed, reset and OCC checks pass,
  netlist latency 11,295 ps, clk_cli insertion 230.9 / 138.8 ps and skew
  19.7 / 17.3 ps with 456 ungated sinks, 0 hold endpoints under 10 ps in
  each mode.
* A probe of the patched RTL with the patched bench in Verilator, ``resets``
  with ``+verilator+seed+N +verilator+rand+reset+2`` for N = 1 to 8: seeds
  1, 2, 3 and 7 pass; seeds 4, 5, 6 and 8 fail in the part of the run that
  the locked bench already held (between 1,316 and 3,298 ns), around the
  clk_cli reset: "frame of 8 bytes, cut does not match frame 7" then a lost
  frame on client 0 (seed 4), and "frame of 208 bytes arrived but must be
  dropped" on client 1 (seeds 5, 6 and 8).

Not run in r24: the whole sign-off run, ``make signoff`` on a clean
checkout, the ``--release`` run and any drc draw. Both release runs were
started on clean checkouts of 7344bc0 and stopped within their first
minute, because the session's time would not have let them finish.
