Partition ECO attempt
=====================

After the partition's first sign-off run, an ECO on its routed database was tried as a flow variant: read
6_final.odb with sign-off's SS and FF parasitics, buffer the three scan ports, size up the one clock leaf
with 83 ps of slew, repair timing, and route again the nets on every new, moved or resized cell.

What the run showed before it stopped:

- The five setup misses were met by Vt swaps alone (WNS +1.1 ps).
- Hold repair with the 5 ps margin found 941 endpoints and put in 827 buffers. One SI pin stayed at -9.1 ps.
- Legalizing those buffers moved enough cells that 6,937 nets lost their wires.
- The detailed router then took up the whole partition again. It grew to 28.8 GB in its first pass and was
  killed by the kernel when the top's detailed route started beside it (exit 137).

Nothing of the ECO is in the flow yet, and the partition that the top uses is the routed database before
it. The next attempt needs the machine to itself, and the hold buffers placed with their neighbours locked
(only new cells may move), so that the router sees a few hundred changed nets and not thousands.
