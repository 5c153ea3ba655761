Proof of the AXI ready gate
===========================

The fault that takes the acknowledge term out of the slave's ready gate
(design review R18) passed every bench run in record 23, and we did not know
whether a bench could reach the term at all. We wrote a proof to settle it
(``formal/``, run by ``make formal`` and in CI).

Scope
-----

The proof takes ``cpr_reset_control``, ``cpr_axi_slave`` and
``cpr_registers`` from the RTL unchanged. Its environment gives:

- ``clk`` and ``axi_clk`` in their specified alignment, with one time step
  per half clk cycle;
- both resets low together at power-up for 16 clk cycles, and later low
  pulses that start and end at any step and last at least their minimum
  length (16 clk cycles for ``rst_n``, 8 axi_clk cycles for ``axi_rst_n``);
- an AXI master whose outputs are registers on ``axi_clk`` and follow no
  protocol rule, and free values on every other input of the register file.

After the power-up resets, at every ``axi_clk`` edge out of AXI reset with
the core open, the assertion says that the acknowledge is never high while
the held channels would let a ready rise. Where that holds, removing the
term changes no state that the design can reach.

Result
------

At commit 580ae44 the three tasks ran side by side in about 4 seconds::

  [ready_gate_minimum_resets] summary: engine_0 (abc pdr) returned PASS
  [ready_gate_short_axi_reset] summary:   failed assertion ready_gate_env.acknowledge_never_decides at ready_gate_env.sv:216.7-216.72 step 53
  [ready_gate_short_axi_reset] DONE (FAIL, rc=0)
  [ready_gate_reach] summary:   reached cover statement ready_gate_env.access_in_axi_reset at ready_gate_env.sv:235.7-235.57 step 53
  [ready_gate_reach] summary:   reached cover statement ready_gate_env.core_reset_after_open at ready_gate_env.sv:237.7-237.66 step 57
  [ready_gate_reach] summary:   reached cover statement ready_gate_env.acknowledge_while_open at ready_gate_env.sv:217.7-217.51 step 57
  [ready_gate_reach] summary:   reached cover statement ready_gate_env.ready_after_met_reset at ready_gate_env.sv:236.7-236.90 step 85

The proof is unbounded (property-directed reachability). The second task
allows an AXI reset of one axi_clk cycle and is expected to fail, and it
does. In its trace the reset takes effect at one edge, a read is accepted
at that same edge and issued to the core, and at the next edge the reset is
over, no channel is held and the acknowledge is high. Without the term the
readys would rise there, while the core still answers the discarded read.
The covers show that the environment reaches an AXI reset during a core
access, a ready after such a reset, and a core reset after the core has run,
so the assumptions do not hide those cases.

A first version of the environment failed at its first step, since the
synchronizers and the slave start in an unknown state. The assertion now
waits for the power-up resets. Its clock was at first an input that the
solver could hold, which made the proof take 294 seconds and the
counterexample need 105 steps. Converting only the environment's own
registers to the solver's step took those to 2 seconds and 53 steps.

Runs at commit d0f9b7e
----------------------

CI from a fresh clone with an empty HOME, alone on the machine with eight
jobs, passed in 19.2 minutes with the proof as a step of its own. ``make
signoff RELEASE=1`` then rebuilt everything from a clean build folder and
passed in 49.8 minutes, the proof included::

  SIGNOFF PASS cpr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS spantik_cpr: 31 passed; not applicable: frozen, antenna, rebuilt
  checks: passed
  SIGNOFF PASS cpr_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS spantik_cpr_eco: 31 passed; not applicable: antenna, rebuilt, faults
  checks: passed
  xcheck PASS

Every figure equals the record (the record check passed at all four), and
the five planted faults were caught again. The mutant survivors were those
of the run at commit 3305341 in record 23: 91 and 104 at the frozen top,
and 104 and 111 at the ECO top, where 91 was set aside. The release is
tagged v1.1 on the commit that adds this section, which changes only this
record, runs.csv and the README.

What it does not cover
----------------------

The proof runs on the RTL only. It does not reach the lanes, the datapath
or the memories, whose outputs enter the register file as free values, and
it assumes the clocks' alignment without skew. It says nothing about
resets shorter than their minimum, which the specification excludes. The
R18 fault stays unplanted, since no run at legal reset lengths can fail on
it.
