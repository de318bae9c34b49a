M1, mutants
===========

Sign-off's mutation check ran on commit 883f4ca with eight cores in 8.3
minutes. It caught 20 of 30 mutants drawn over all modules (bar: 26) and 17 of
20 in control logic (bar: 14), so the check failed. Sixteen drawn mutants
were set aside by sign-off's own rule (idle RAM pins, unused reads or scan
mode).

::

  FAIL  mutants      1 of 2 items passed, 496 s
          fail all: 66.667 % (at least 85), 20 of 30 caught

Survivors over all modules were in the SSS pending table and its tables of
coefficients and twiddles, the FFT's saturation compare, the report FIFO's
entry select, the correlator's metric square, the loop's angle unit and the
``aclk`` reset synchronizer's test-mode bypass, which no bench run reaches
because the bench never raises ``test_mode``. Control survivors were the FFT's
quadrant flags, the SSS detector's correlation state and a loop report falling
in a capture-enable drop. Each survivor gets a better test in the bench; the
design is not changed for them.
