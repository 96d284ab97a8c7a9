Build rate against the 650 permille target
==========================================

The specification asks for at least 650 k-mer insertions per 1,000 lane cycles of build, taken in the lowest
partition over the workload. Three changes were needed, each decided on ``model/cycle_model.py`` and then
measured by the benches.

Workload
--------

The first workload (commit 0b950f6) had 6 to 14x depth, 25 to 40 reads over 300 to 500 base references. That is
low for variant calling, and it made a quarter of all k-mers new, each costing a node-table write. The workload
was regenerated at about 20x, which is what one slot of 8,192 codes holds with 150-base reads: 45 to 52 reads
over 200 to 350 base references, 0.2 to 0.4% errors and 1.5% masked bases. The new fraction fell from 0.245 to
0.179.

Window and bank
---------------

On that workload the first design (one beat held max(1, ceil(n / LANES)) cycles, a write buffer draining only on
idle port cycles) reached 586 to 626 in the lowest partition for queue and buffer depths from 4 to 16. The cycle
model showed two causes. The receiver alone capped the rate at 756, because the k - 1 bases at each read start
give no k-mer and still cost beats. And the busiest bank's single node-table port carried about 1.3 to 1.5 uses
per k-mer (lookup, probes and write-buffer drains), with up to 30% of a small region's k-mers on one bank.

The receiver now takes the next beat while at most LANES k-mers remain (commit ce7a174), which lifts its own cap
to 801. The banks let a lookup whose bucket is already in the write buffer skip the SRAM read, so that the port
drains an entry in that cycle instead (commit 1e60979).

=============================================== ======= ================
Design (cycle model on the workload)            Overall Lowest partition
=============================================== ======= ================
first window, queue 4, buffer 4                 --      586
look-ahead window, queue 8, buffer 16           665     625
look-ahead, buffer skip, queue 4, buffer 8      651     618
look-ahead, buffer skip, queue 8, buffer 16     694     662
look-ahead, buffer skip, queue 8, buffer 32     710     675
=============================================== ======= ================

The write buffer stays at 16 entries: 32 adds 13 permille but 17,500 cells, and misses 870 ps in the grant loop
by the synthesis estimate.

Benches
-------

At commit 1e60979 the partition bench prints ``FIGURE kmer_rate_permille 694`` and the top bench 662, both equal
to the cycle model, which now follows the banks register for register. The target is met with 12 permille to
spare at the top, where the lowest partition counts. The margin is thin, because the lowest partition's figure
depends on which regions the intake's slot choice gives it.
