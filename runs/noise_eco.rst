Noise ECO on release 1.1
========================

Release 1.1 (025f3e1) gives SIGNOFF PASS on both levels, but one net of the
top's core reset distribution, the trunk tap ``reset_trunk_5_out``, was
flagged by the router's noise estimate at 0.66 of the supply, and no
sign-off check judges crosstalk. This record measures the coupling noise of
every net of the reset, scan enable and clock trees at both levels, and
follows the ECO that cures the nets over the threshold on release 1.1's
routed databases, as the flow document describes under "Coupling noise on
quiet nets".

Runs
----

.. table:: Runs of this record

   ===== =========== ======== =====================================================
   run   level       commit   what
   ===== =========== ======== =====================================================
   N1    both        025f3e1  noise check on release 1.1's finished layouts, with
                              the scripts of 12f0c77: sign-off's SPEF from
                              ``signoff run --only parasitics`` and the router's
                              extraction of every pair of nets
   E1    both        12f0c77  noise ECO (``make -f flow/flow.mk THREADS=8
                              rml_vote_eco_gds rml_vote_eco_abstract
                              poulton_rml_eco_gds poulton_rml_eco_abstract``)
   S15   rml_vote    E1       whole sign-off of ``signoff/rml_vote_eco.toml``
   S16   poulton_rml E1       whole sign-off of ``signoff/poulton_rml_eco.toml``
   N2    both        E1       noise check after S15 and S16
                              (``scripts/noise_check.sh``)
   ===== =========== ======== =====================================================

Release 1.1's layouts were rebuilt from 025f3e1's RTL and scripts on this
machine at THREADS=8; the flow stages are unchanged since, and the finished
DEFs are the ones that E1 starts from. The ECO stage was run twice by make at
8 threads in the working build, with equal DEFs; a trial of the same script
at 7 threads made the same 23 driver changes at the top, and its DEF was not
compared.

Which nets, and how bad
-----------------------

N1 judged 3,691 nets of the partition (325 reset, 1,341 scan enable, 2,025
clock) and 2,049 of the top (144, 684 and 1,221); 750 and 413 nets that a
tie holds were counted and not judged. Over 0.30 of the supply:

.. table:: Nets over the threshold in release 1.1 (N1)

   =========== ===== ===== =========== ===========================================
   level       reset scan  clock       worst
                     en
   =========== ===== ===== =========== ===========================================
   rml_vote    2     4     1 (clk)     ``net12862``, reset, buf_1: 0.401
   poulton_rml 1     46    0           ``net6297``, scan enable, buf_1: 0.552
   =========== ===== ===== =========== ===========================================

All of them are held weakly for their length: by buf_1, buf_2, buf_4, inv_1
or inv_2 drivers (1.4 to 6.6 kOhm by the method), or, for the partition's
``clk``, by the constraints' buf_4 at the port. Their ``tau`` is 58 to 1,240
ps, so the figure comes near the coupling share, which the router's
extraction puts at 0.44 to 0.87 for these nets. None of either level's ten
worst figures came from sign-off's SPEF, whose coupling for these nets is 0
to 68% of the router's, since it counts the couplings of crossings to
ground. On sign-off's SPEF alone the top's worst net is ``net5325`` at
0.341, the only one over, and the partition's worst is at 0.154.

The router's estimate, read as ``tools/README.rst`` says, flags one net on
release 1.1: ``reset_trunk_5_out`` on the top, 0.62 of the supply on the
flow's extraction of the finished database (0.66 at routing in
``5_route.log``), and nothing in the partition. The project's script does
not flag that net: it has 249 fF with 3.9 fF of coupling in sign-off's slow
SPEF (figure 0.012) and 289 fF with 127 fF of coupling in the router's nominal
extraction (figure 0.270 at the fast corner, where the script counts 262
fF with 112 fF of coupling). Its driver is a buf_16 (443 ohms at the slow corner), but its wire runs 1.4 mm on Metal5 to the APB
bridge's pin synchronizer, and 775 to 1,290 ohms of wire lie between the
driver and the far end, which the method adds to the holding resistance. A
held node cannot pass its coupling share, 0.44 here, in the lumped model;
the router's estimate is higher and does not say how it is formed, so the
record keeps both and the ECO treats the net all the same. The script does
catch a weakly held reset net and stops on a SPEF line that it does not
understand, in its tests (``tests/run_script_tests.sh``, cases
``net_noise_bad`` and ``net_noise_broken``).

The ECO
-------

Metal first
~~~~~~~~~~~

E1 rerouted the 47 nets of the top, with ``reset_trunk_5_out``, and the 7 of
the partition with twice the spacing; then those still over on the upper
layers; then, in the partition, the one net that the upper layers had made
worse back on all layers:

.. table:: Nets over 0.30 after each metal round (E1, the router's extraction)

   =========== ===== ============= ================= =================
   level       start round 1:      round 2: upper    round 3: back on
                     spacing x2    layers            all layers
   =========== ===== ============= ================= =================
   rml_vote    7     2             1 (net12862 0.32  1 (0.40)
                                   to 0.45)
   poulton_rml 47    22            5                 no change left
   =========== ===== ============= ================= =================

Two nets of the top broke an antenna rule on the upper layers that the
router's metal bridges did not cure (``net6297``, ``net7201``); they went
back to all layers with their wider spacing. After the metal rounds the
router's estimate flags nothing, ``reset_trunk_5_out`` included.

Why metal stops there
~~~~~~~~~~~~~~~~~~~~~

The nets left over or within 0.02 of the threshold after the metal rounds
kept coupling shares of 0.39 to 0.61 with drivers of 1.4 to 6.6 kOhm and
``tau`` of 160 to 1,050 ps, against neighbour ramps of 100 to 300 ps. In
that range the figure is near the coupling share, and the wider spacing
removes only the share of the neighbours on the same layer; the crossings
stay. Examples from the last metal round:

.. table:: Nets that metal did not bring under 0.28 (E1, last metal round)

   =========== ========= ======== ============= ========= ======= ========
   level       net       figure   Cc / Ct (fF)  driver    R (ohm) tau (ps)
   =========== ========= ======== ============= ========= ======= ========
   poulton_rml net7284   0.358    57.0 / 93     inv_1     6,434   610
   poulton_rml net7205   0.313    42.6 / 86     inv_1     6,434   566
   poulton_rml net6297   0.307    62.4 / 149    buf_1     6,587   1,054
   poulton_rml net4780   0.288    67.6 / 162    buf_2     1,443   341
   poulton_rml net7233   0.282    43.2 / 91     inv_2     1,387   164
   rml_vote    net12862  0.401    34.4 / 67     buf_1     6,587   449
   =========== ========= ======== ============= ========= ======= ========

Cells
~~~~~

The smallest placement change that reaches these nets is a larger driver of
the same kind, which shortens ``tau`` until the ramps of the neighbours
outlast it. A first trial without the guard took the nets over 0.30 only;
after four rounds one net was still at 0.302, because each reroute of a
changed cell's wires pushed a neighbour that stood at 0.29 or so just over.
E1 therefore treats the nets over 0.28 after the metal rounds, and reaches
0.30 in three rounds at the top and one in the partition.

.. table:: Drivers changed by E1, in the order of the rounds

   =========== ============== =============== ======== ====== =================
   level       driver         size            net      figure room
   =========== ============== =============== ======== ====== =================
   rml_vote    load_slew12870 buf_1 to buf_4  net12862 0.401  moved 9.0 um
   poulton_rml rebuffer7432   inv_1 to inv_4  net7284  0.358  fill on the right
   poulton_rml rebuffer7353   inv_1 to inv_2  net7205  0.313  fill on the left
   poulton_rml rebuffer7366   inv_1 to inv_2  net7218  0.310  fill on the left
   poulton_rml fanout6297     buf_1 to buf_4  net6297  0.307  moved 8.1 um
   poulton_rml rebuffer7358   inv_1 to inv_2  net7210  0.301  moved 5.9 um
   poulton_rml rebuffer6048   buf_1 to buf_2  net6048  0.298  fill on the left
   poulton_rml rebuffer7367   inv_1 to inv_2  net7219  0.298  moved 3.6 um
   poulton_rml rebuffer5325   buf_1 to buf_2  net5325  0.297  moved 4.0 um
   poulton_rml rebuffer7344   inv_1 to inv_2  net7196  0.293  fill on the left
   poulton_rml rebuffer4780   buf_2 to buf_8  net4780  0.288  moved 14.3 um
   poulton_rml rebuffer7324   inv_1 to inv_2  net7176  0.287  fill on the right
   poulton_rml rebuffer7329   inv_1 to inv_2  net7181  0.287  fill on the right
   poulton_rml rebuffer5136   buf_1 to buf_2  net5136  0.284  fill on the left
   poulton_rml rebuffer7381   inv_2 to inv_4  net7233  0.282  fill on the right
   poulton_rml rebuffer5775   buf_1 to buf_2  net5775  0.281  moved 7.8 um
   poulton_rml rebuffer7342   inv_1 to inv_2  net7194  0.281  fill on the left
   poulton_rml rebuffer5051   buf_1 to buf_4  net5051  0.388  fill on the left
   poulton_rml rebuffer5335   buf_1 to buf_4  net5335  0.329  fill on the right
   poulton_rml rebuffer7349   inv_1 to inv_4  net7201  0.314  moved 4.0 um
   poulton_rml rebuffer7381   inv_4 to inv_16 net7233  0.304  moved 7.9 um
   poulton_rml rebuffer7364   inv_1 to inv_2  net7216  0.292  moved 7.8 um
   poulton_rml rebuffer3407   buf_4 to buf_8  net3407  0.291  fill on the right
   poulton_rml rebuffer7429   inv_2 to inv_4  net7281  0.282  fill on the right
   poulton_rml fanout6322     buf_1 to buf_2  net6322  0.280  fill on the left
   =========== ============== =============== ======== ====== =================

"figure" is the net's figure on the router's extraction before the change.
"fill on the right" keeps the cell's origin; "fill on the left" moves it left
by its growth in its own row; "moved" takes it to the nearest run of fill
that holds it, in its row or another. ``rebuffer7381`` changed twice: the
inv_4 of the first round left ``net7233`` at 0.305 after the reroute, and
the next size that reached the aim with room near it was the inv_16. Two
nets got twice the spacing in the cell rounds of the partition
(``net14648``, ``net14637``) and six at the top (``net5002``, ``net5051``,
``net5335``, ``net3407``, ``net4120``, ``net7223``); ``net5051`` rose from
0.298 to 0.388 on its new route and then took a buf_4.


Nets over the threshold before and after
----------------------------------------

The tables are written by ``scripts/noise_record.py`` from N1, E1's last
metal round, N2 and the paths report (``make -f flow/flow.mk
BLOCK_noise_paths``, the flow's timing and extraction of 6_final and
7_final). "before" and "after" give the figure and the corner that gave it
(sign-off's SPEF or the router's extraction, slow or fast); "Cc/Ct" the
coupling and the total of that corner; "router" the router's own estimate;
"metal" the figure after the metal rounds on the router's extraction;
"late" the worst setup or recovery slack at the slow corner and "early" the
worst hold or removal slack at the fast corner of the paths through the
net, before and after, in ns.

.. table:: rml_vote (N1, E1, N2)

   ======== ======= ==================== ======== =========== ===== ============================ ==================== ======== =========== ===========
   net      class   before               Cc/Ct fF router      metal cell change                  after                Cc/Ct fF late ns     early ns   
   ======== ======= ==================== ======== =========== ===== ============================ ==================== ======== =========== ===========
   net12862 reset   0.401 (router, slow) 35.6/68  not flagged 0.401 buf_1 to buf_4, moved 9.0 um 0.212 (router, slow) 30.2/63  3.387/3.629 1.629/1.555
   net10251 scan en 0.388 (router, slow) 36.2/60  none        0.277 metal only                   0.277 (router, slow) 22.5/49  2.166/2.237 0.460/0.442
   net14744 scan en 0.352 (router, slow) 17.1/32  none        0.264 metal only                   0.264 (router, slow) 12.7/28  1.348/1.377 0.840/0.834
   net14654 scan en 0.331 (router, slow) 26.1/59  none        0.204 metal only                   0.204 (router, slow) 14.9/54  1.601/1.637 0.538/0.530
   net11159 reset   0.317 (router, slow) 26.1/57  not flagged 0.245 metal only                   0.245 (router, slow) 20.1/54  3.243/3.261 1.387/1.381
   clk      clock   0.312 (router, slow) 38.1/65  none        0.102 metal only                   0.102 (router, slow) 10.7/54  -/-         -/-
   net14664 scan en 0.307 (router, slow) 24.8/53  none        0.250 metal only                   0.252 (router, slow) 20.1/50  1.871/1.889 0.560/0.556
   ======== ======= ==================== ======== =========== ===== ============================ ==================== ======== =========== ===========

.. table:: poulton_rml (N1, E1, N2)

   ================= ======= ==================== ========= =========== ===== ============================= ==================== ======== =========== ===========
   net               class   before               Cc/Ct fF  router      metal cell change                   after                Cc/Ct fF late ns     early ns   
   ================= ======= ==================== ========= =========== ===== ============================= ==================== ======== =========== ===========
   net6297           scan en 0.552 (router, slow) 131.8/180 none        0.307 buf_1 to buf_4, moved 8.1 um  0.229 (router, fast) 52.6/132 5.077/6.027 0.721/0.439
   net7232           scan en 0.548 (router, fast) 129.6/169 none        0.219 metal only                    0.218 (router, fast) 37.8/109 5.209/5.106 0.797/0.808
   net4780           scan en 0.484 (router, fast) 130.1/191 none        0.288 buf_2 to buf_8, moved 14.3 um 0.223 (router, fast) 67.6/158 2.081/2.861 0.879/0.618
   net5325           scan en 0.480 (router, slow) 95.0/109  none        0.297 buf_1 to buf_2, moved 4.0 um  0.215 (router, slow) 38.8/62  5.327/6.064 0.779/0.533
   net7195           scan en 0.463 (router, slow) 76.7/109  none        0.210 metal only                    0.231 (router, slow) 31.1/94  4.312/5.142 0.911/0.617
   net7284           scan en 0.456 (router, slow) 86.6/108  none        0.358 inv_1 to inv_4, in place      0.185 (router, slow) 38.5/65  3.497/4.164 0.366/0.210
   net7201           scan en 0.446 (router, slow) 57.3/84   none        0.279 inv_1 to inv_4, moved 4.0 um  0.202 (router, slow) 39.4/73  2.682/4.035 1.232/0.775
   net7219           scan en 0.438 (router, slow) 64.5/103  none        0.298 inv_1 to inv_2, moved 3.6 um  0.214 (router, slow) 34.6/87  4.420/5.468 1.042/0.722
   net7218           scan en 0.433 (router, slow) 59.1/98   none        0.310 inv_1 to inv_2, in place      0.234 (router, slow) 36.7/87  4.426/5.423 1.049/0.744
   net7176           scan en 0.433 (router, slow) 64.7/102  none        0.287 inv_1 to inv_2, in place      0.243 (router, slow) 48.2/101 4.835/5.242 0.252/0.179
   net5057           scan en 0.431 (router, slow) 105.7/153 none        0.240 metal only                    0.147 (router, slow) 27.0/94  1.859/2.530 1.005/0.763
   net7216           scan en 0.425 (router, slow) 56.8/96   none        0.273 inv_1 to inv_2, moved 7.8 um  0.256 (router, slow) 43.9/93  3.870/4.820 1.044/0.731
   net6016           scan en 0.419 (router, slow) 59.5/83   none        0.225 metal only                    0.273 (router, slow) 27.5/60  3.921/5.093 1.204/0.821
   net7251           scan en 0.419 (router, slow) 59.7/89   none        0.262 metal only                    0.277 (router, slow) 33.8/79  5.152/5.591 0.793/0.634
   net5136           scan en 0.412 (router, slow) 46.7/72   none        0.284 buf_1 to buf_2, in place      0.245 (router, slow) 33.7/70  4.601/5.234 1.013/0.839
   net6310           scan en 0.412 (router, slow) 52.4/89   none        0.254 metal only                    0.268 (router, slow) 30.8/74  2.682/4.035 1.430/0.948
   net5332           scan en 0.410 (router, slow) 66.7/109  none        0.224 metal only                    0.232 (router, slow) 31.8/81  3.741/4.569 1.245/0.944
   net6322           scan en 0.409 (router, slow) 57.1/85   none        0.272 buf_1 to buf_2, in place      0.192 (router, slow) 24.6/70  4.777/5.440 0.920/0.709
   net7186           scan en 0.408 (router, slow) 52.6/86   none        0.252 metal only                    0.251 (router, slow) 34.6/73  5.371/5.431 0.380/0.354
   net7205           scan en 0.397 (router, slow) 71.0/106  none        0.313 inv_1 to inv_2, in place      0.156 (router, slow) 23.7/66  2.829/4.582 1.661/1.030
   net7200           scan en 0.394 (router, slow) 50.2/82   none        0.276 metal only                    0.258 (router, slow) 27.4/78  2.682/4.035 0.859/0.606
   net7181           scan en 0.392 (router, slow) 77.9/106  none        0.287 inv_1 to inv_2, in place      0.223 (router, slow) 41.0/88  2.682/4.035 0.417/0.291
   net7281           scan en 0.390 (router, fast) 104.9/161 none        0.276 inv_2 to inv_4, in place      0.230 (router, fast) 53.2/106 1.859/2.530 0.429/0.295
   net7196           scan en 0.388 (router, slow) 55.0/91   none        0.293 inv_1 to inv_2, in place      0.226 (router, slow) 43.0/88  3.921/5.093 0.880/0.547
   net7194           scan en 0.371 (router, slow) 50.3/81   none        0.281 inv_1 to inv_2, in place      0.220 (router, slow) 33.6/76  2.682/4.035 0.756/0.495
   net5775           scan en 0.366 (router, slow) 33.2/67   none        0.281 buf_1 to buf_2, moved 7.8 um  0.253 (router, slow) 30.4/72  4.962/5.149 0.359/0.320
   net6048           scan en 0.364 (router, slow) 58.8/89   none        0.298 buf_1 to buf_2, in place      0.215 (router, slow) 26.8/69  4.708/4.977 0.971/0.917
   net6376           scan en 0.360 (router, slow) 23.8/35   none        0.196 metal only                    0.195 (router, slow) 15.5/31  3.137/3.483 1.513/1.372
   net6025           scan en 0.359 (router, slow) 69.0/113  none        0.189 metal only                    0.191 (router, slow) 28.6/98  3.692/4.240 1.114/0.961
   net7313           scan en 0.359 (router, slow) 46.8/74   none        0.257 metal only                    0.257 (router, slow) 28.7/64  4.835/5.293 0.594/0.457
   net7210           scan en 0.357 (router, slow) 51.8/86   none        0.301 inv_1 to inv_2, moved 5.9 um  0.187 (router, slow) 34.7/75  3.197/4.767 1.519/0.960
   net5161           scan en 0.357 (router, slow) 52.5/93   none        0.198 metal only                    0.199 (router, slow) 23.0/71  4.685/5.281 0.925/0.747
   net6579           scan en 0.355 (router, slow) 35.1/52   none        0.275 metal only                    0.275 (router, slow) 23.6/46  4.344/4.378 0.791/0.794
   net5115           scan en 0.349 (router, slow) 59.5/94   none        0.260 metal only                    0.260 (router, slow) 38.7/83  4.246/4.273 1.105/1.073
   net6335           scan en 0.346 (router, slow) 50.8/94   none        0.149 metal only                    0.145 (router, slow) 12.8/64  3.497/4.164 0.648/0.441
   net6179           reset   0.337 (router, slow) 13.0/30   not flagged 0.159 metal only                    0.159 (router, slow) 19.4/40  2.713/2.747 -/-
   net5221           scan en 0.337 (router, fast) 87.8/178  none        0.116 metal only                    0.120 (router, fast) 28.9/131 3.294/3.854 1.151/0.943
   net5150           scan en 0.332 (router, slow) 26.2/31   none        0.172 metal only                    0.172 (router, slow) 13.2/24  4.859/4.892 0.881/0.878
   net7260           scan en 0.330 (router, slow) 37.7/70   none        0.198 metal only                    0.198 (router, slow) 18.3/54  4.263/4.832 1.021/0.870
   net6343           scan en 0.325 (router, slow) 34.9/53   none        0.146 metal only                    0.145 (router, slow) 17.4/47  4.498/4.534 1.003/0.998
   net7228           scan en 0.322 (router, slow) 41.8/70   none        0.274 metal only                    0.275 (router, slow) 34.7/69  4.528/4.494 0.657/0.670
   net6582           scan en 0.315 (router, slow) 28.4/53   none        0.185 metal only                    0.185 (router, slow) 21.5/49  4.876/4.911 0.906/0.866
   net6311           scan en 0.314 (router, slow) 36.5/68   none        0.260 metal only                    0.260 (router, slow) 24.5/61  3.689/3.698 0.472/0.471
   net5138           scan en 0.312 (router, slow) 34.5/70   none        0.221 metal only                    0.223 (router, slow) 30.5/66  5.371/5.431 0.548/0.508
   net7233           scan en 0.310 (router, fast) 71.5/146  none        0.282 inv_2 to inv_16, moved 7.9 um 0.148 (router, fast) 42.1/75  1.859/2.308 0.584/0.444
   net7188           scan en 0.306 (router, slow) 39.8/71   none        0.249 metal only                    0.249 (router, slow) 31.6/65  6.350/6.344 0.354/0.346
   net5099           scan en 0.306 (router, slow) 40.0/72   none        0.242 metal only                    0.242 (router, slow) 29.0/67  4.132/4.137 0.644/0.651
   reset_trunk_5_out reset   0.270 (router, fast) 112.0/262 0.62        0.238 metal only                    0.238 (router, fast) 88.9/250 2.958/2.968 -/-
   ================= ======= ==================== ========= =========== ===== ============================= ==================== ======== =========== ===========

The router's estimate is "none" for a net that it does not judge (scan
enable and clock nets) and "not flagged" for a reset net that it does not
name. After E1 the worst figures by class are: partition reset 0.274
(``net11151``), scan enable 0.280 (``net9611``), clock 0.205
(``clknet_2_2__f_clk``); top reset 0.245 (``reset_trunk_4_out``), scan
enable 0.279 (``net5051``), clock 0.224 (``clock_trunk6563``). No clock net
was over the threshold after the ECO; the partition's ``clk`` port net was
at 0.312 before it and 0.102 after, rerouted with twice the spacing.
In the flow's timing of the paths through the treated nets, the worst
early (hold or removal) slack fell by up to 0.631 ns at the top
(``net7205``, 1.661 to 1.030 ns, its driver now an inv_2) and 0.074 ns in
the partition, and is at least 0.179 ns after (``net7176``); the worst late
slack changed by -0.103 to +1.753 ns at the top and +0.018 to +0.242 ns in
the partition. Faster scan enable and reset drivers move both.

Frozen check and sign-off
-------------------------

The frozen check compares each ECO'd layout with release 1.1's finished
DEF. Its figures:

.. table:: Frozen check figures (S15, S16) against the configurations' goals

   =============== ======== =========== =========== ===========
   figure          rml_vote goal        poulton_rml goal
   =============== ======== =========== =========== ===========
   cells_added     0        at most 0   0           at most 0
   cells_removed   0        at most 0   0           at most 0
   cells_resized   1        at most 1   23          at most 23
   cells_moved     1        at most 1   17          at most 17
   nets_rerouted   130      at most 200 1,381       at most 1,500
   =============== ======== =========== =========== ===========

Fill is not counted among the cells. The ECO's GDS changes on every routing
layer (``scripts/def_layer_diff.py`` on the two DEFs: at the top 1,388 nets
with other wiring, from 68 on TopMetal2 to 1,151 on Metal3; in the
partition 132), and on the base layers only where the listed cells and the
fill around them changed. The nets rerouted are many more than the nets
treated, because the router also moves the wires in the way of a rerouted
net, 151 clock nets of the top among them.

S15 (``signoff run signoff/rml_vote_eco.toml``, 21 min 24 s at -j 6) gave
SIGNOFF PASS: 30 passed; not applicable: rebuilt, levels, faults, record
(recorded). Setup +0.524 ns (release 1.1: +0.582), hold +0.090 ns (+0.090),
power 37.43 mW (37.43).

S16 (``signoff run signoff/poulton_rml_eco.toml``, 44 min at -j 8) ended
SIGNOFF FAIL with 28 checks passed and three failed:

- ``frozen``: the first except list named 19 fill cells that a cell had
  covered in one round and left in a later one, whose fill came back in the
  same places; the check counts no change there and fails a name that
  matches none. The list was mended (26fb1a4), and ``--only frozen`` then
  passed.
- ``lvs`` (item ``inside/rml_vote``) and ``levels``: the partition's GDS
  was streamed again after S15, from the same DEF, for a new noise stage
  input, so S15's run did not judge that GDS file; the top's configuration
  now also names the partition's report by path, since the partition signs
  off under its ECO configuration's name.

The other 28 checks passed, among them slack (48 of 48), electrical,
clocks, routing, antenna, drc, equiv, rtl, gatesim, mutants and goals.
Setup +0.459 ns (release 1.1: +0.515). Hold fell to +0.012 ns (+0.076), in
shift mode at the fast corner on the scan hop from
``u_regs.u_req_sync.meta`` to ``u_apb_bridge.u_ack_sync.q`` (SCD): its
capture clock comes through the APB clock multiplexer's tree, whose nets
the router rerouted beside the treated ones, and arrives 0.217 ns after the
launch clock. The functional mode's worst hold is +0.017 ns, a scan hop of
the collector's queue. The flat timing script on S15 and S16 gave setup
+0.459 ns and hold +0.012 ns, the same paths. The record row of the top's
power was written as S16's own figure (21.42 mW) plus four times S15's
partition (37.43 mW), 171.13 mW, since S16's levels check could not count the
partitions; the whole sign-off of the release counts them itself.

N2 (``scripts/noise_check.sh`` on S15 and S16) passed both levels: no net of
the classes over 0.30, worst 0.280 in the partition and 0.279 at the top.
The release runs are in :doc:`release_1.2`.

What this leaves out
--------------------

- The figures take every neighbour switching at once in the harmful
  direction and no timing window, so they err high for scan enable nets,
  which matter only near a capture edge.
- Nets that a tie holds (750 in the partition, 413 at the top) are not
  judged, since the kit's Liberty gives a tie no output resistance.
- The top's extraction ends at the partitions' abstracts, so couplings
  between the top's wires over a partition and the partition's own wires are
  in neither level's figures.
- The router's estimate covers nets ahead of set and reset pins only, and
  names the worst net, not each net's figure.
- Sign-off has no crosstalk check; ``scripts/noise_check.sh`` stands in, in
  ``make signoff``.
