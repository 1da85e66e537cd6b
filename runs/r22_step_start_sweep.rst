Run 29: step-start throughput over count placements and interleave draws
=========================================================================

Run 28's ``test=step_start`` gives one figure for each interleave: 5.652
records per cycle with the round-robin interleave and 5.973 with the random
one. That run places every count after the port's data record 64j + 2p, as
the crossbar model does, and draws the random interleave from one fixed seed.
The plan describes the workload without fixing either, so this run measures
how far the figure moves with both. The RTL and the testbench of
``b4a1650`` (the RTL of ``9427763``) were run; nothing that ships changed.

Method
------

A scratch copy of ``tb/hiu_tb.sv``, outside the repository, takes two extra
plusargs: ``+draw_seed=N`` starts the random interleave's generator at N
instead of 1, and ``+count_random`` puts the count of every sub-box at a
random place among its own 64 records (before record k, k drawn from 0 to 64,
64 meaning after the last), drawn from the same generator. Without the two
plusargs the copy gives run 28's figures exactly (5.652 and 5.973, 4,416 and
4,179 cycles). The change is this patch against ``tb/hiu_tb.sv`` at ``b4a1650``, which
``git apply`` takes at the repository's top::

    --- a/tb/hiu_tb.sv
    +++ b/tb/hiu_tb.sv
    @@ -277,6 +277,8 @@
       int step_start_port_tag[STEP_START_STEPS][PORTS];
       int step_start_pushed[REGIONS] = '{default: -1};
       int unsigned interleave_seed = 1;
    +  int unsigned sweep_draw_seed = 1;
    +  bit sweep_count_random = 1'b0;

       // Errors and end of run
       function automatic void fail(string message);
    @@ -957,6 +959,7 @@
       function automatic void step_start_port(int step, int port);
         int regions[STEP_START_SUBBOXES];
         int next_seq[STEP_START_SUBBOXES];
    +    int count_place[STEP_START_SUBBOXES];
         for (int j = 0; j < STEP_START_SUBBOXES; j++) begin
           int region;
           region = ((step % 2) * PORTS + port) * STEP_START_SUBBOXES + j;
    @@ -969,6 +972,8 @@
         end

         step_start_port_tag[step][port] = link_next_tag;
    +    for (int j = 0; j < STEP_START_SUBBOXES; j++)
    +      count_place[j] = sweep_count_random ? interleave_draw(STEP_START_RECORDS + 1) : -1;
         for (int i = 0; i < STEP_START_SUBBOXES * STEP_START_RECORDS; i++) begin
           int pick;
           if (step_start_random) begin
    @@ -989,11 +994,17 @@
           else begin
             pick = i % STEP_START_SUBBOXES;
           end
    +      if (sweep_count_random && count_place[pick] == next_seq[pick])
    +        void'(send(port, region_count(regions[pick], STEP_START_RECORDS)));
           void'(send(port, region_record(regions[pick], next_seq[pick])));
           next_seq[pick]++;
    -      if (i % STEP_START_RECORDS == 2 * port)
    +      if (!sweep_count_random && i % STEP_START_RECORDS == 2 * port)
             void'(send(port, region_count(regions[i / STEP_START_RECORDS], STEP_START_RECORDS)));
         end
    +    if (sweep_count_random)
    +      for (int j = 0; j < STEP_START_SUBBOXES; j++)
    +        if (count_place[j] == STEP_START_RECORDS)
    +          void'(send(port, region_count(regions[j], STEP_START_RECORDS)));
       endfunction

       // The next step goes to all six ports in the cycle after the last port has handed over its
    @@ -1389,7 +1400,10 @@
           real rate_later;

           step_start_random = random_interleave;
    -      interleave_seed = 1;
    +      if (!$value$plusargs("draw_seed=%d", sweep_draw_seed))
    +        sweep_draw_seed = 1;
    +      sweep_count_random = $test$plusargs("count_random");
    +      interleave_seed = sweep_draw_seed;
           step_start_next = 0;
           step_start_on = 1'b1;
           while (step_start_next < STEP_START_STEPS)

Draw d, for d from 1 to 100, ran ``+test=step_start`` in the RTL simulation
with the simulator seed d and ``+draw_seed=`` (d x 2654435761) mod
2147483647 + 1, once with the model's count placement and once with
``+count_random``: 200 runs, each with both interleaves, 16 steps of 1,560
records, every step started on all six ports at one edge. The files are the
design and bench files of ``design.json``, with the kit's RVT cell models
(for the clock gate) and ``model/fakeram_256x128.sv`` for the SRAM macro. The rate is run 28's: every record taken, counts included,
from the first to the last; a step is the distance between two steps' first
takes.

Results
-------

=================== =========== ===================================== ============ ===============
counts              interleave  records per cycle: min, quartiles,     cycles a     5.973 or more
                                max                                    step
=================== =========== ===================================== ============ ===============
after record        round robin 5.652 in every draw                   275 to 277   --
64j + 2p (model)
after record        random      5.950, 5.961, 5.967, 5.971, 5.981     260 to 268   20 of 100
64j + 2p (model)
random place in     round robin 5.596, 5.615, 5.619, 5.624, 5.636     273 to 283   --
their sub-box
random place in     random      5.939, 5.951, 5.957, 5.960, 5.981     260 to 270   2 of 100
their sub-box
=================== =========== ===================================== ============ ===============

Every draw misses the 5.99 goal. Over both count placements the workload
that the plan describes gives 5.60 to 5.65 records per cycle with the
round-robin interleave and 5.94 to 5.98 with the random one. With the model's
placement the round-robin figure does not move, since nothing in its traffic
is drawn; the simulator's seed did not move it in 100 runs. Run 28's 5.973 is a draw
in the top fifth of its kind.

In all 200 runs all six ports took their first record of every step at one
edge (16 of 16 steps), and the only errors were the step-start floors. The
testbench's floors (5.65 and 5.97) hold for its own fixed draw alone: in this
sweep the round-robin floor fails in every draw with random count places, and
the random floor in 66 of 100 draws with the model's placement and 97 of 100
with random places. Run 28's ``test=step_start`` keeps its fixed draw and its
floors.
