cts-03: clock trees with the raised hold cap
=============================================

This run took place-05 through the clock tree stage of commit ``02199b9``:
the macro leaf search of cts-01 and hold repair with a cap of 30% of the
cells.

Report excerpt
--------------

``build/flow/logs/cts.log``::

  Found 602 ungated clk leaf buffers
  u_refiner.g_cache\[1\].u_cache.u_macro on the input net of clkbuf_leaf_4_clk, 73.9 um away
  cfg_clk delayed by 17 buffers, 0.0 ps from clk
  worst slack max -123.95
  worst slack min -100.77
  [INFO RSZ-0094] Found 247 endpoints with setup violations.
  [INFO RSZ-0046] Found 9030 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 14461 hold buffers.
  tns max 0.00
  worst slack max 13.74
  worst slack min -3.72
  Trunk nets with the non-default rule: 665

=======================  ==============  ==============
Figure                   cts-01          cts-03
=======================  ==============  ==============
Setup before repair      -68.2 ps        -124.0 ps
Hold before repair       -63.3 ps        -100.8 ps
Setup after repair       +13.7 ps        +13.7 ps
Hold after repair        -24.1 ps        -3.7 ps
Hold buffers             12,217          14,461
Trunk nets (NDR)         634             665
=======================  ==============  ==============

Diagnosis
---------

With the default cap of 20% of the 72,677 cells (about 14,500 buffers) this
repair would have stopped as cts-02 did; the raised cap let it finish. The
hold buffers rose by 2,244 over cts-01 on a placement that differs only by
the synthesis option ``-nofsm``, and hold repair's figures are after
placement estimates, before global routing.

Not covered
-----------

Wires are estimated from placement. The tile caches' clocks still come
from leaves 11 to 74 um away (see cts-02).
