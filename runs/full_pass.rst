First full pass
===============

This is the first pass of the whole block from synthesis to GDS, run by ``make gds`` in one build
folder on 8 threads, at commit 8ab895e and the commit after it, which changes only how the
detailed router gets its layers. Runs 11 to 15 of the run table are its stages. Timing up to the
global route is functional mode (``constraints/rsch_func.sdc``) read one corner a session, with
propagated clocks from the clock tree on. Parasitics are placement estimates after the tree and
the global routes' estimates after routing, so every figure before the final stage is an
estimate. The macros have a typical view only, so every macro figure is an estimate too.

Reset in the test modes
-----------------------

The clock-tree trial (run 9) left ``rst_n`` and ``presetn`` failing setup in capture and BIST by
up to 168 ps. In the test modes the pin replaced the synchronised reset through a mux, so the
tester's input delay of 444 ps came before the whole reset tree and the clock gates' enables,
which the tree clocks about 200 ps early. In functional mode the same tree starts from the
synchroniser's second flop and meets timing. ``rsch_reset_sync`` now loads the pin straight into
the second flop when ``test_mode`` is high, so in every mode the reset tree starts from a
register. Scan still controls each reset through its pin, one cycle later than before. The
interface description and the bench's two test-mode reset checks were changed to the second
rising edge, and the scan stitching now finds the second stage behind the bypass gate.

Placement and scan
------------------

Synthesis gave 55,844 cells. After placement, 56,673 cells, 8,754.6 um2 of cell area and 52.45%
utilisation with taps and macros. The 16 chains hold 660 or 661 flops each (0.15% apart) and
every one of the 10,566 flops. Placement timing with ideal clocks was -119.8 ps on the cycle-7
chain, from the context macro through the page-pointer address adder to
``u_tlp_builder.g_page[5].u_page.u_macro/addr_in[2]``. Run 10, on the netlist before the reset
change, had +79.7 ps there. The placer took the page-pointer driver cone further from the south
row this time::

    240.0  u_tlp_builder.u_context_low.u_macro/rdata_out[9] (fakeregfile_128x64)
    124.2  _55271_/Y (XOR2x2_ASAP7_75t_L)         30.1 fF, 201 ps slew
    146.3  _55289_/Y (XNOR2x2_ASAP7_75t_L)         21.1 fF
   -119.8  slack (VIOLATED)

The clock tree stage's setup repair takes the chain back to +6.7 ps (slow corner).

Clock tree
----------

The tree is built as in run 9. It found 19 clock nets, the registers' ``clk_regs`` with 6,531
sinks, 16 gated nets and ``apb_clk`` with 90. Setup repair left 0 violations (+0.6 ps in the
flow's two-corner session). Hold repair then found 8,037 endpoints, against 2,147 in run 7::

    [INFO RSZ-0046] Found 8037 endpoints with hold violations.
    0 | ... | -80.733 | -32064.662 | mbist_fail[1]_reg/SI
    [INFO RSZ-0032] Inserted 12562 hold buffers.
    [INFO RSZ-0032] Inserted 141 hold buffers.
    [INFO RSZ-0033] No hold violations found.

Most new endpoints are scan inputs. The chains are stitched by location, so neighbours in a
chain often hang on different branches of the tree, and a gated branch sits up to 200 ps before
the registers' leaf buffers. Between two ungated neighbours the report shows 78 ps::

    340.45 source latency stg_wr_data[190]_reg/CLK ^
   -418.73 target latency stg_wr_data[196]_reg/CLK ^
   -123.71 hold skew

Each such link takes up to three ``BUFx2`` hold buffers. The hold buffers are 926.0 um2, 9.24% of
the cell area, under the specification's 10% but close to it. Stitching each chain in the order
of the tree's leaves instead of by location would remove most of them. That needs a new
placement and is left for the next pass.

Global route
------------

Overflow is 0 on every layer, with 1,000,973 um of wire. Repair on the routes' parasitics took
setup from -7.5 ps to +7.4 ps and added 589 hold buffers.

=================================== ============ ============ ============
figure                              placement    clock tree   global route
=================================== ============ ============ ============
setup WNS, slow (ps)                -119.8       +6.7         +9.4
setup WNS, fast (ps)                n/a          +281.2       +281.3
hold WNS, slow (ps)                 n/a          +21.0        +32.9
hold WNS, fast (ps)                 n/a          +14.1        +15.9
cycle-7 chain, slow (ps)            -119.8       n/a          +11.7
cells                               56,673       71,343       71,939
cell area (um2)                     8,754.6      10,017.7     10,061.7
hold buffers                        0            12,703       13,292
hold buffer share                   0            9.24%        9.63%
overflow                            n/a          n/a          0
=================================== ============ ============ ============
