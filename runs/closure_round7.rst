Closure, seventh round: the handshake registers beside their pins, tried and not kept
=====================================================================================

Run route-10 (release 1.3, commit 99cc82f) left the three handshake registers 169, 128
and 518 um from their pins, because the placement stage leaves every register on the
clock pin's net where global placement puts it (a rule for the clock control's
registers), and the registers are on that net since 99cc82f (runs/route_10.rst). This
round tried the obvious correction on 99cc82f, at six flow threads, through the tree
stage (trial t2), and did not keep it.

The change tried, in ``flow/global_place.tcl``: the rule that skips registers on the
clock pin's net leaves out the three handshake registers, so they are held in the first
column of their rows beside their pins like the other port registers::

    if {![dict exists $handshake_registers $inst] && $clock_net ne "NULL" && [llength [$clock_net getBTerms]]} continue

Trial t2 against route-10 (same RTL and tree stage; placement and tree stage reports of
the flow)::

                                              t2                     route-10
    port registers held beside their pins     97 west, 22 east       95 west, 21 east
    handshake registers (um)                  (12,559) (37,559) (2247,620)   (109,575) (111,567) (1790,567)
    placed, worst setup (ideal clocks)        -0.720 ns              -0.892 ns
    ungated branch west / east (slow)         3.788 / 3.745 ns       3.849 / 3.816 ns, mean 3.790 / 3.836 ns
    tree, worst setup slow; hold slow / fast  +0.071; +0.094 / +0.002 ns   +0.133; +0.112 / +0.041 ns
    hold cells inserted at the tree           306                    302
    worst clock-pin slew of the registers     935 ps (slow)          119 ps (slow)

The registers now stand at their pins with their scan neighbours beside them, and their
branches come within 45 ps of the mean. But global placement moved two of the clock
control's registers, ``u_clock_ctrl.rst_px_q`` and ``u_clock_ctrl.rst``, from beside the
other clock control registers (x about 1,620 um in route-10) to the west edge (10 and
27 um), while the clock control's leaf buffers stay about 1,500 um east; the tree
stage's own report lists them at 0.927 and 0.890 ns of clock slew on placement
estimates. Why global placement moved them was not traced. The same rule's comment
records 445 ps on those registers when an earlier trial held them in the west box.

So the correction needs the clock control's registers held by the root as well, and a
trial of that through routing; it is not in the repository, and the head's placement
stage does what release 1.3's did (its comments now say so).
