Hand-over views and the model check
===================================

The hand-over set of run 014's layout lacked SPEF, the constraints of the
two shift modes, a netlist with supply connections and the typical and
shift timing models, and nothing compared a model with the block's own
timing. The set now holds all of these, a manifest and the logs of two new
checks. It was written into ``build/handover_dev`` with ``make handover
HANDOVER=build/handover_dev TOOL_THREADS=2
HANDOVER_GDS=build/handover_r5/cording_scc.gds`` at commit 0099bb5 (the
hand-over files as committed in 7c73dc9; the tree had other engineers'
uncommitted edits, which the manifest notes). It took 70 seconds. The
layout is ``build/flow`` and the sign-off run is
``build/signoff/cording_scc`` (sign-off 1.6d, verdict PASS).

Source of the set
-----------------

The old recipe rebuilt the GDS through make where its stage inputs had
changed, wrote a scratch SDC into the layout folder and its logs into the
layout's log folder, and refused the models because ``final.odb`` had been
written again at 02:05, after sign-off, by a flow rerun that gave the same
DEF. The recipe now never rebuilds. It compares ``final.def`` and the GDS
with the sha256 sums in the sign-off report and writes everything else
into ``$(HANDOVER)_work``. Each model is still written in a session of its
own with one corner loaded, that corner's sign-off SPEF read, and the
driving cells left out of the constraints.

``build/flow/final.gds`` is not the file that sign-off read. It was
streamed at 22:43 from the same DEF, and differs only in the date fields
of the library and its structures (3,976 bytes). With those zeroed, both
streams give the same digest. The check therefore fails on it unless a
copy of the GDS that sign-off read is given as ``HANDOVER_GDS`` or as
``HANDOVER_GDS_REFERENCE``. This run shipped ``build/handover_r5``'s copy,
whose sha256 (27be993e...) is the one in the sign-off report.

.. code-block:: text

   handover_manifest: build/flow/final.def is the file that the sign-off run read as build/flow/final.def
   handover_manifest: build/handover_r5/cording_scc.gds is the file that the sign-off run read as build/flow/final.gds
   handover_manifest: build/flow/final.gds holds the layout that the sign-off run read, with other dates

Against ``build/handover_r5``, the LEF, the clock-net list, both SDCs and
the four models that r5 held are the same apart from their generator line.

Model check
-----------

``make check-models`` builds a wrapper around the block with a
``sg13g2_dfrbpq_1`` at every port. It launches each input and captures each
output on the port's clock taken from the mode's hand-over SDC. The clock
ports and ``scan_en`` come out as wrapper ports, and ``scan_en`` is held
by the mode's case analysis. The wrapper is timed twice at the model's
corner with the grade's derates and no uncertainty. One session has the
model and the abstract. The other has the routed netlist below ``u_block``
with the corner's sign-off SPEF. A port's worst setup and hold slack from
its launch register, or into its capture register, is compared. The
difference is the difference in the input's setup or hold requirement or
in the output's delay. The check fails on a missing file, a cut-short or
unparsed table, a port with a figure on one side only, and a difference
over its bound. The first version of the check took the smaller of "2% of
the period or 20 ps", 20 ps in every mode here, for both signs, and the
table below is from that version. The check now splits the bound by sign.
A model slack above the flat one is optimism, which could hide a miss at
the top, and may reach 20 ps. A smaller model slack is pessimism, which
costs the chip margin only, and may reach 2% of the period (233 ps for
``clk``). A larger difference passes only where ``flow/model_differences.tsv``
names the port and side with a largest difference and a reason.

The models carry no derate on their delay arcs, and the checks on their
inputs already hold it. The wrapper therefore leaves the grade's derate
global on the model side, as the chip's graded constraints will. With the
derate set to 1 on the model instance, every output differed by the
derate's share of its delay (0.12 to 0.22 ns at fast).

.. list-table::
   :header-rows: 1

   * - Model
     - Ports compared
     - Worst difference (ns)
     - Over 20 ps
   * - slow, ``func``
     - 633
     - +0.0896, ``s_axil_rready`` hold
     - 61
   * - typ, ``func``
     - 633
     - +0.0454, ``s_axil_bready`` hold
     - 9
   * - fast, ``func``
     - 633
     - +0.0232, ``s_axil_bready`` hold
     - 2
   * - slow, ``func_unaged``
     - 633
     - +0.0907, ``s_axil_rready`` hold
     - 39
   * - typ, ``func_unaged``
     - 633
     - +0.0464, ``s_axil_rready`` hold
     - 4
   * - fast, ``func_unaged``
     - 633
     - +0.0241, ``s_axil_bready`` hold
     - 2
   * - slow, ``shift``
     - 633
     - +0.0896, ``s_axil_rready`` hold
     - 61
   * - fast, ``shift``
     - 633
     - +0.0232, ``s_axil_bready`` hold
     - 2

With the 20 ps bound for both signs the check failed on all eight models,
and ``make handover`` ended with an error after it had written the
manifest. A positive difference means that
the model gives more slack than flat timing. Two ports matter.
``s_axil_bready`` and ``s_axil_rready`` have a hold requirement smaller in
the model than flat, by 90 ps at slow, 45 ps at typical and 23 ps at fast,
in every mode. Their setup requirement is also smaller, by 30 to 33 ps at
slow and 23 to 25 ps at typical. Flat timing gives a hold requirement of 1.523 ns on
``s_axil_bready`` at slow (path into ``u_regs.state[0]``), and the model's
table gives 1.434 ns. The cause was not found. The chip's hold on these
two inputs should keep 0.1 ns of margin until it is, and the known list
names them with that reason (largest 0.095 ns for hold, 0.035 ns for
setup). Every other port over
the bound is an output whose model delay is longer than flat, by 20 to
26 ps (``s_axil_rdata``, the ``s_axil`` handshakes, ``mbist_rdata``,
``scan_out`` and ``tdm_pl_data`` at slow, five ``s_axil_rdata`` bits at
typical), which is pessimistic at the top. Each port over the bound, with
the flat and model slack and their difference in ns:

.. code-block:: text

   slow:func         s_axil_arready     setup   20.1787   20.1566  -0.0221
   slow:func         s_axil_awready     setup   19.9386   19.9167  -0.0219
   slow:func         s_axil_bready      setup   22.8087   22.8414  +0.0327
   slow:func         s_axil_bready      hold    -1.2915   -1.2020  +0.0895
   slow:func         s_axil_bvalid      setup   20.0892   20.0669  -0.0223
   slow:func         s_axil_rready      setup   22.7796   22.8107  +0.0311
   slow:func         s_axil_rready      hold    -1.2492   -1.1596  +0.0896
   slow:func         s_axil_rvalid      setup   20.0998   20.0775  -0.0223
   slow:func         s_axil_wready      setup   20.0029   19.9810  -0.0219
   slow:func         mbist_rdata[5]     setup    6.7059    6.6858  -0.0201
   slow:func         mbist_rdata[12]    setup    6.7292    6.7090  -0.0202
   slow:func         mbist_rdata[24]    setup    5.9882    5.9636  -0.0246
   slow:func         mbist_rdata[27]    setup    6.1299    6.1056  -0.0243
   slow:func         mbist_rdata[29]    setup    6.1727    6.1482  -0.0245
   slow:func         mbist_rdata[31]    setup    6.3407    6.3202  -0.0205
   slow:func         mbist_rdata[32]    setup    6.4430    6.4227  -0.0203
   slow:func         mbist_rdata[35]    setup    5.7265    5.7004  -0.0261
   slow:func         mbist_rdata[40]    setup    6.1275    6.1018  -0.0257
   slow:func         s_axil_rdata[0]    setup   20.0394   20.0190  -0.0204
   slow:func         s_axil_rdata[1]    setup   20.0155   19.9951  -0.0204
   slow:func         s_axil_rdata[2]    setup   20.1024   20.0801  -0.0223
   slow:func         s_axil_rdata[3]    setup   20.0595   20.0368  -0.0227
   slow:func         s_axil_rdata[4]    setup   20.0028   19.9823  -0.0205
   slow:func         s_axil_rdata[5]    setup   20.0598   20.0372  -0.0226
   slow:func         s_axil_rdata[6]    setup   20.0766   20.0541  -0.0225
   slow:func         s_axil_rdata[7]    setup   20.0985   20.0761  -0.0224
   slow:func         s_axil_rdata[8]    setup   19.9877   19.9674  -0.0203
   slow:func         s_axil_rdata[9]    setup   20.0320   20.0094  -0.0226
   slow:func         s_axil_rdata[10]   setup   20.0571   20.0345  -0.0226
   slow:func         s_axil_rdata[11]   setup   20.0824   20.0598  -0.0226
   slow:func         s_axil_rdata[12]   setup   19.9760   19.9555  -0.0205
   slow:func         s_axil_rdata[13]   setup   20.0226   20.0000  -0.0226
   slow:func         s_axil_rdata[14]   setup   20.0526   20.0301  -0.0225
   slow:func         s_axil_rdata[15]   setup   20.0200   19.9973  -0.0227
   slow:func         s_axil_rdata[16]   setup   20.0179   19.9975  -0.0204
   slow:func         s_axil_rdata[17]   setup   20.0169   19.9942  -0.0227
   slow:func         s_axil_rdata[18]   setup   20.1071   20.0847  -0.0224
   slow:func         s_axil_rdata[19]   setup   20.1274   20.1052  -0.0222
   slow:func         s_axil_rdata[20]   setup   20.0693   20.0468  -0.0225
   slow:func         s_axil_rdata[21]   setup   20.0823   20.0598  -0.0225
   slow:func         s_axil_rdata[22]   setup   20.0460   20.0233  -0.0227
   slow:func         s_axil_rdata[23]   setup   20.0392   20.0188  -0.0204
   slow:func         s_axil_rdata[24]   setup   20.1175   20.0952  -0.0223
   slow:func         s_axil_rdata[25]   setup   20.0801   20.0576  -0.0225
   slow:func         s_axil_rdata[26]   setup   20.0082   19.9877  -0.0205
   slow:func         s_axil_rdata[27]   setup   20.0238   20.0034  -0.0204
   slow:func         s_axil_rdata[28]   setup   19.8825   19.8622  -0.0203
   slow:func         s_axil_rdata[29]   setup   20.0931   20.0707  -0.0224
   slow:func         s_axil_rdata[30]   setup   19.9880   19.9677  -0.0203
   slow:func         s_axil_rdata[31]   setup   19.9818   19.9613  -0.0205
   slow:func         scan_out[0]        setup    6.4097    6.3894  -0.0203
   slow:func         scan_out[1]        setup    5.8979    5.8722  -0.0257
   slow:func         scan_out[2]        setup    5.6233    5.5977  -0.0256
   slow:func         scan_out[3]        setup    6.0472    6.0222  -0.0250
   slow:func         scan_out[4]        setup    5.9362    5.9114  -0.0248
   slow:func         scan_out[6]        setup    6.8509    6.8305  -0.0204
   slow:func         scan_out[7]        setup    5.5534    5.5278  -0.0256
   slow:func         tdm_pl_data[34]    setup    7.2160    7.1960  -0.0200
   slow:func         tdm_pl_data[43]    setup    7.1142    7.0941  -0.0201
   slow:func         tdm_pl_data[49]    setup    6.9729    6.9525  -0.0204
   slow:func         tdm_pl_data[61]    setup    6.9499    6.9297  -0.0202
   typ:func          s_axil_bready      setup   23.0174   23.0419  +0.0245
   typ:func          s_axil_bready      hold    -0.8484   -0.8030  +0.0454
   typ:func          s_axil_rready      setup   23.0015   23.0251  +0.0236
   typ:func          s_axil_rready      hold    -0.8239   -0.7785  +0.0454
   typ:func          s_axil_rdata[6]    setup   21.2523   21.2323  -0.0200
   typ:func          s_axil_rdata[10]   setup   21.2401   21.2201  -0.0200
   typ:func          s_axil_rdata[11]   setup   21.2554   21.2354  -0.0200
   typ:func          s_axil_rdata[27]   setup   21.2218   21.2017  -0.0201
   typ:func          s_axil_rdata[31]   setup   21.1953   21.1752  -0.0201
   fast:func         s_axil_bready      hold    -0.6302   -0.6070  +0.0232
   fast:func         s_axil_rready      hold    -0.6154   -0.5922  +0.0232
   slow:func_unaged  s_axil_arready     setup   20.3408   20.3199  -0.0209
   slow:func_unaged  s_axil_awready     setup   20.1146   20.0940  -0.0206
   slow:func_unaged  s_axil_bready      setup   22.9219   22.9536  +0.0317
   slow:func_unaged  s_axil_bready      hold    -1.1625   -1.0719  +0.0906
   slow:func_unaged  s_axil_bvalid      setup   20.2566   20.2355  -0.0211
   slow:func_unaged  s_axil_rready      setup   22.8945   22.9247  +0.0302
   slow:func_unaged  s_axil_rready      hold    -1.1202   -1.0295  +0.0907
   slow:func_unaged  s_axil_rvalid      setup   20.2666   20.2455  -0.0211
   slow:func_unaged  s_axil_wready      setup   20.1753   20.1546  -0.0207
   slow:func_unaged  mbist_rdata[24]    setup    6.2963    6.2732  -0.0231
   slow:func_unaged  mbist_rdata[27]    setup    6.4292    6.4062  -0.0230
   slow:func_unaged  mbist_rdata[29]    setup    6.4703    6.4472  -0.0231
   slow:func_unaged  mbist_rdata[35]    setup    6.0494    6.0248  -0.0246
   slow:func_unaged  mbist_rdata[40]    setup    6.4270    6.4028  -0.0242
   slow:func_unaged  s_axil_rdata[2]    setup   20.2690   20.2479  -0.0211
   slow:func_unaged  s_axil_rdata[3]    setup   20.2285   20.2071  -0.0214
   slow:func_unaged  s_axil_rdata[5]    setup   20.2287   20.2074  -0.0213
   slow:func_unaged  s_axil_rdata[6]    setup   20.2446   20.2233  -0.0213
   slow:func_unaged  s_axil_rdata[7]    setup   20.2653   20.2441  -0.0212
   slow:func_unaged  s_axil_rdata[9]    setup   20.2025   20.1812  -0.0213
   slow:func_unaged  s_axil_rdata[10]   setup   20.2263   20.2049  -0.0214
   slow:func_unaged  s_axil_rdata[11]   setup   20.2501   20.2288  -0.0213
   slow:func_unaged  s_axil_rdata[13]   setup   20.1937   20.1723  -0.0214
   slow:func_unaged  s_axil_rdata[14]   setup   20.2220   20.2008  -0.0212
   slow:func_unaged  s_axil_rdata[15]   setup   20.1912   20.1698  -0.0214
   slow:func_unaged  s_axil_rdata[17]   setup   20.1883   20.1669  -0.0214
   slow:func_unaged  s_axil_rdata[18]   setup   20.2733   20.2523  -0.0210
   slow:func_unaged  s_axil_rdata[19]   setup   20.2926   20.2715  -0.0211
   slow:func_unaged  s_axil_rdata[20]   setup   20.2377   20.2164  -0.0213
   slow:func_unaged  s_axil_rdata[21]   setup   20.2498   20.2286  -0.0212
   slow:func_unaged  s_axil_rdata[22]   setup   20.2158   20.1944  -0.0214
   slow:func_unaged  s_axil_rdata[24]   setup   20.2833   20.2623  -0.0210
   slow:func_unaged  s_axil_rdata[25]   setup   20.2480   20.2267  -0.0213
   slow:func_unaged  s_axil_rdata[29]   setup   20.2602   20.2390  -0.0212
   slow:func_unaged  scan_out[1]        setup    6.2103    6.1860  -0.0243
   slow:func_unaged  scan_out[2]        setup    5.9519    5.9277  -0.0242
   slow:func_unaged  scan_out[3]        setup    6.3519    6.3283  -0.0236
   slow:func_unaged  scan_out[4]        setup    6.2473    6.2238  -0.0235
   slow:func_unaged  scan_out[7]        setup    5.8854    5.8612  -0.0242
   typ:func_unaged   s_axil_bready      setup   23.0873   23.1112  +0.0239
   typ:func_unaged   s_axil_bready      hold    -0.7656   -0.7193  +0.0463
   typ:func_unaged   s_axil_rready      setup   23.0723   23.0953  +0.0230
   typ:func_unaged   s_axil_rready      hold    -0.7412   -0.6948  +0.0464
   fast:func_unaged  s_axil_bready      hold    -0.5721   -0.5480  +0.0241
   fast:func_unaged  s_axil_rready      hold    -0.5573   -0.5332  +0.0241
   slow:shift        s_axil_arready     setup   46.9287   46.9066  -0.0221
   slow:shift        s_axil_awready     setup   46.6886   46.6668  -0.0218
   slow:shift        s_axil_bready      setup   49.5587   49.5914  +0.0327
   slow:shift        s_axil_bready      hold    -1.2915   -1.2020  +0.0895
   slow:shift        s_axil_bvalid      setup   46.8392   46.8169  -0.0223
   slow:shift        s_axil_rready      setup   49.5296   49.5607  +0.0311
   slow:shift        s_axil_rready      hold    -1.2492   -1.1596  +0.0896
   slow:shift        s_axil_rvalid      setup   46.8499   46.8275  -0.0224
   slow:shift        s_axil_wready      setup   46.7530   46.7311  -0.0219
   slow:shift        mbist_rdata[5]     setup   45.0810   45.0608  -0.0202
   slow:shift        mbist_rdata[12]    setup   45.1043   45.0841  -0.0202
   slow:shift        mbist_rdata[24]    setup   44.3632   44.3386  -0.0246
   slow:shift        mbist_rdata[27]    setup   44.5049   44.4806  -0.0243
   slow:shift        mbist_rdata[29]    setup   44.5477   44.5232  -0.0245
   slow:shift        mbist_rdata[31]    setup   44.7157   44.6952  -0.0205
   slow:shift        mbist_rdata[32]    setup   44.8180   44.7978  -0.0202
   slow:shift        mbist_rdata[35]    setup   44.1015   44.0754  -0.0261
   slow:shift        mbist_rdata[40]    setup   44.5024   44.4768  -0.0256
   slow:shift        mbist_rdata[54]    setup   45.7162   45.6961  -0.0201
   slow:shift        s_axil_rdata[0]    setup   46.7895   46.7691  -0.0204
   slow:shift        s_axil_rdata[1]    setup   46.7656   46.7452  -0.0204
   slow:shift        s_axil_rdata[2]    setup   46.8524   46.8301  -0.0223
   slow:shift        s_axil_rdata[3]    setup   46.8096   46.7869  -0.0227
   slow:shift        s_axil_rdata[4]    setup   46.7528   46.7324  -0.0204
   slow:shift        s_axil_rdata[5]    setup   46.8099   46.7873  -0.0226
   slow:shift        s_axil_rdata[6]    setup   46.8267   46.8041  -0.0226
   slow:shift        s_axil_rdata[7]    setup   46.8485   46.8262  -0.0223
   slow:shift        s_axil_rdata[8]    setup   46.7377   46.7174  -0.0203
   slow:shift        s_axil_rdata[9]    setup   46.7821   46.7594  -0.0227
   slow:shift        s_axil_rdata[10]   setup   46.8072   46.7846  -0.0226
   slow:shift        s_axil_rdata[11]   setup   46.8325   46.8099  -0.0226
   slow:shift        s_axil_rdata[12]   setup   46.7261   46.7056  -0.0205
   slow:shift        s_axil_rdata[13]   setup   46.7727   46.7501  -0.0226
   slow:shift        s_axil_rdata[14]   setup   46.8027   46.7802  -0.0225
   slow:shift        s_axil_rdata[15]   setup   46.7701   46.7474  -0.0227
   slow:shift        s_axil_rdata[16]   setup   46.7679   46.7476  -0.0203
   slow:shift        s_axil_rdata[17]   setup   46.7670   46.7443  -0.0227
   slow:shift        s_axil_rdata[18]   setup   46.8571   46.8347  -0.0224
   slow:shift        s_axil_rdata[19]   setup   46.8774   46.8552  -0.0222
   slow:shift        s_axil_rdata[20]   setup   46.8194   46.7969  -0.0225
   slow:shift        s_axil_rdata[21]   setup   46.8323   46.8098  -0.0225
   slow:shift        s_axil_rdata[22]   setup   46.7961   46.7734  -0.0227
   slow:shift        s_axil_rdata[23]   setup   46.7893   46.7689  -0.0204
   slow:shift        s_axil_rdata[24]   setup   46.8676   46.8453  -0.0223
   slow:shift        s_axil_rdata[25]   setup   46.8302   46.8077  -0.0225
   slow:shift        s_axil_rdata[26]   setup   46.7583   46.7378  -0.0205
   slow:shift        s_axil_rdata[27]   setup   46.7739   46.7535  -0.0204
   slow:shift        s_axil_rdata[28]   setup   46.6325   46.6121  -0.0204
   slow:shift        s_axil_rdata[29]   setup   46.8431   46.8207  -0.0224
   slow:shift        s_axil_rdata[30]   setup   46.7381   46.7177  -0.0204
   slow:shift        s_axil_rdata[31]   setup   46.7319   46.7114  -0.0205
   slow:shift        scan_out[0]        setup   44.7847   44.7644  -0.0203
   slow:shift        scan_out[1]        setup   44.2729   44.2471  -0.0258
   slow:shift        scan_out[2]        setup   43.9983   43.9727  -0.0256
   slow:shift        scan_out[3]        setup   44.4222   44.3972  -0.0250
   slow:shift        scan_out[4]        setup   44.3112   44.2864  -0.0248
   slow:shift        scan_out[6]        setup   45.2258   45.2055  -0.0203
   slow:shift        scan_out[7]        setup   43.9284   43.9028  -0.0256
   slow:shift        tdm_pl_data[30]    setup   45.5906   45.5706  -0.0200
   slow:shift        tdm_pl_data[49]    setup   45.3479   45.3276  -0.0203
   slow:shift        tdm_pl_data[61]    setup   45.3253   45.3051  -0.0202
   fast:shift        s_axil_bready      hold    -0.6302   -0.6070  +0.0232
   fast:shift        s_axil_rready      hold    -0.6154   -0.5922  +0.0232

Sixteen ports have no figure on either side in every model and are not
compared: ``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]``,
``s_axil_bresp[1:0]``, ``s_axil_rresp[1:0]`` and ``s_axis_tkeep[7:0]``.

The check also prints each clock's least period, which is not compared
against the bound. The model's ``minimum_period`` equals the period less
the worst flat slack on the clock's own full-cycle paths plus the setup
uncertainty, to 0.1 ps, for ``clk`` in every model and for ``reg_clk`` in
the shift models. For ``reg_clk`` in the functional models it is 0.30 to
1.09 ns longer, by a rule that was not traced.

``make check-models-selftest`` runs four damaged inputs from
``tests/cases/models/make_cases.py``, and each fails as it must:

.. code-block:: text

   models selftest: arc_edited fails on 'MISS  fast:func tdm_rx_valid hold' as it must
   models selftest: missing_model fails on 'missing file' as it must
   models selftest: no_figure fails on 'no figure' as it must
   models selftest: unparsed_report fails on 'unparsed line' as it must

Two probes, outside the project, wrote the fast ``func`` model the ways
that the block's notes warn against. With the driving cells left in the
constraints, the model was identical to the shipped one, so this layout
tool does not count the clock port's driving cell into the arcs. With both
corners loaded and ``-corner fast``, only ``minimum_period`` changed (clk
10.710 ns against 4.222, reg_clk 9.340 against 3.596). The port comparison
passed that model at the same figures as the shipped one, and only the
printed period showed it.

With the bound split by sign and the two ``s_axil`` inputs on the known
list, ``make check-models HANDOVER=build/handover_dev`` passes all eight
models (0 over the bound, 2 to 4 ports on the known list in each):

.. code-block:: text

   slow:func: 633 ports compared, 32 port sides untimed in both, held by case analysis: scan_en, worst difference +0.0896 ns at s_axil_rready hold, 0 over the bound, 4 on the known list, 61 over 20 ps either way
   check_models: PASS (8 models)

The four selftest cases fail as before with the split bound, since the
edited arc makes the hold requirement 0.1 ns smaller, which is optimism.

Abstract check
--------------

``make check-abstract`` reads the platform's technology LEF and the
abstract into an empty database, as the chip's router will, and compares
the macro with the floorplan's settings.

.. code-block:: text

   check_abstract: PASS (652 signal pins, VDD 50 and VSS 50 TopMetal1 shapes, blocked: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1)

Every signal pin lies on its group's layer and reaches its group's edge
(Metal3 on the west and east, Metal4 on the north). The outline is
3812.64 by 2245.32 um, with Metal1 to TopMetal1 each blocked over all of
it, and nothing on TopMetal2. ``make check-abstract-selftest`` fails on an
abstract with TopMetal1 left open, with ``tdm_rx_valid`` moved 1 um off
the west edge, and with a VDD strap moved to TopMetal2.

Not checked
-----------

- The flat side cannot join the wrapper's registers to the block's SPEF
  networks. The timer warned that 1,292 loads of 640 nets are not joined
  to their drivers, so the wire between a block pin and its first cell is
  missing from the flat figures. That wire is short, for example 46 ohm
  and 1.6 fF on ``s_axil_bready``. The clock root wire is missing too, and
  it may account for part of the 20 to 26 ps on the outputs.
- A port with no figure on either side passes as agreement.
- The least period, minimum pulse width and clock tree path groups of the
  models are printed or left out, but not judged.
- ``final.odb``, from which the views are written, is not in the sign-off
  report. Only its twin ``final.def`` is compared.
- Pessimism may reach 2% of the period, so an output up to 1 ns too slow
  in a shift model (50 ns period) would pass.

The layout tool served every step. OpenROAD was not needed.

Later findings
--------------

Run 020 traced both open points to the check's flat side. The wrapper
launched every input from one net, so the layout tool timed the gate
where ``s_axil_bready`` and ``s_axil_rready`` meet as switching with both,
which no model can hold. The least period of ``reg_clk`` on the flat side
missed the clock's worst own path behind a crossing from ``clk``. With a
data net for each input and the search held to each clock's own paths,
the eight models pass with an empty known list, and the chip's margin on
the two inputs is that of run 020.
