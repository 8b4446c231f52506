Top runs T52 and T53: the snoop and list-read queues
=====================================================

Runs T52 and T53 build the top on the views of run P21 (record port_15)
with the flow of commit c86e683, unchanged since run T51, from an empty
build folder. Both carry the RTL that lets a waiting snoop and a list
read go in every cycle under the admission rule (specification, sections
3.5 and 3.6): the PCT's copy queue holds 16 words, since under the rule
the cycles with a remote allocation outnumber the others by at most 12 in
any window, and the RT's list reads always go ahead of its link writes,
which wait in a queue of 32 words.

Run T52
-------

T52 builds the RTL of commit de9403c, in which both queues were shift
registers with their entries written behind the count. Yosys counts
87,222 cells (T51: 80,516). At placement, with ideal clocks and
placement estimates, the PCT's copy-queue entries read -606.4 ps and the
RT's forwarded read data -293.7 ps::

    Startpoint: u_pct/u_snoop_queue/entry_q[0][5]$_DFFE_PP_
    Endpoint: u_pct/copy_data_q[12][38]$_DFFE_PP_
         2    7.3   98.8   95.9   95.9 ^ u_pct/u_snoop_queue/entry_q[0][5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         1    0.7   13.1   35.4  313.6 v u_pct/_12853_/Y (XNOR2x2_ASAP7_75t_SL)
        30   28.8  121.5   69.4  647.0 v u_pct/_12877_/Y (AND2x2_ASAP7_75t_SL)
        12   14.5   69.1   66.5  858.7 v u_pct/_17500_/Y (OA211x2_ASAP7_75t_SL)
        15   15.3   24.0   42.8 1308.6 v u_pct/load_slew58527/Y (BUFx12f_ASAP7_75t_R)
                            -565.7   slack (VIOLATED)

Every entry's enable waited for the copy write, which waited for the
search of the copy queue for the waiting snoop's tag, and then reached
all 752 flops of the queue through a chain of twelve buffers. The RT's
write queue had the same shape (608 flops behind the list-read
decision). T52 was stopped in its tree step.

Commit e0dd458 makes both queues rings: an entry is written from the
registered tail pointer, the SRAM write takes the head entry, and a live
flag marks the newest word of each tag or address. The PCT now reads the
high half in every cycle with a remote allocation and a waiting snoop,
and a live copy-queue word of the read tag replaces the SRAM's data in
the cycle after the read; the RT searches its queue for the word read in
the cycle before. Neither search reaches a decision any more. Commit
2c48c73 asserts the two facts that the later search rests on: the
allocation in the cycle of a high-half read is of another tag, and the
link write in the cycle of a list read is to another word.

Run T53
-------

T53 builds the RTL of commit 2c48c73. Yosys counts 85,604 cells, and
placement's repair inserted 13,544 buffers in 4,179 nets. At placement
the worst paths through the PCT and the RT are no longer in the queues:
``u_pct/snoop_direct_q`` at -295.0 ps, from the allocation queue's head
through the snoop queue's next count (T47 read -379.3 ps at the same
endpoint), and ``u_rt/seq_high_q[155]`` at -313.9 ps, from
``u_crl/issue_full`` through the issue valid into the issue-number
table. The worst of all is the line buffer's reset ``rst_lb`` through its
buffer tree into ``u_lb/write_after_q`` (-441.7 ps), as in T47.
