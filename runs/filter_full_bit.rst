Full bit published at the append
================================

A second reading of the plan found a window in the filter. When the C-th entry is appended it still has to sift
up, and a full bit published at the append leaves the shadow at the old root for those cycles. A token that beats
the settled root but not the old one is then dropped. The sift engine publishes a root only on the edge after an
insertion ends, so the full bit and the settled root arrive together.

The bench was checked to see the difference. The ``sift`` run sends the case (C = 63, tokens 0 to 61 at 5.0 and
above, token 62 at 1.0, token 63 at 3.0) on one expert, on all experts and across banks, and then again with 1 to 24
idle cycles before token 63. A scratch copy of the RTL whose sift engine also publishes at the start of an append
was built beside the committed one, and both ran ``+test=sift +seed=11``:

=================================== ============================================
RTL                                 ``test=sift``
=================================== ============================================
committed                           BENCH PASS, 111 batches, 35,170 beats
full bit published at the append    BENCH FAIL, 151 errors
=================================== ============================================

The first failure comes in the batch with every expert at no idle gap, where experts of one bank queue behind each
other long enough to open the window::

    ERROR 14639000 ps: batch 1 (filter, all experts, 64 tokens, C 63, base 0) beat 496

The idle sweep fails from 3 idle cycles on as well::

    ERROR 42172000 ps: batch 5 (filter, idle 3, 64 tokens, C 63, base 0) beat 496

The faulty copy was not committed. Random batches of 1,024 tokens pass with either RTL, because the low scores that
the window drops are evicted later anyway.
