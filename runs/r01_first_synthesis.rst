r01, r02: first full synthesis and the lane count
=================================================

The first synthesis of the whole block (commit e90a115, ``LANES`` = 2, slow
corner) gave 87,562 cells, 15,349 of them registers, and 2,020,068 um2 with
the macros. That is nearly three times the planned 32,000 cells. Synthesized
alone, the crossbar took 30,514 cells, the candidate builder about 48,000,
control 6,042, collocated fetch 1,506 and compressor 1,735.

The builder was then reworked for area without changing what it returns:
the two lanes of a pair run three cycles apart and share their candidate
logic, scaler and assembly, one merge unit serves all lanes, and the four
merge temporal candidates are scaled once per block. Its own area fell from
674,000 to 416,159 um2. At commit 320a679 the whole block synthesized to
69,458 cells (64,662 without buffers and ties), 13,850 registers and
1,788,991 um2 with the macros (r02).

The lane count was chosen from the builder synthesized alone:

===== ====== ========= =========== ===========================
LANES Cells  Registers Area um2    Cycles to all 15 lists ready
===== ====== ========= =========== ===========================
2     29,301 3,533     416,159     56
3     35,474 3,938     491,986     44
4     35,798 3,981     501,155     38
===== ====== ========= =========== ===========================

Two lanes give the fewest cells and still leave the block loop at 122 cycles
in the sustained run (bench ``+test=workload``), against 128. ``LANES`` is
therefore 2. The block stays well above the planned 32,000 cells. Most of
the rest is registers the specification asks for: three response ports with
five 257-bit stages each (3,855 flops), the list buffer, the configuration
banks of four streams with the pending and active banks (about 2,400
flops), and the request queues. This is listed as open in the README.
