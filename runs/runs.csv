run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization,cells,command
first-placement,aeaef8f,obf_bank,synth,-,-,-,-,-,-,-,17320,make bank-synth
first-placement,aeaef8f,obf_bank,place,62.6,0.0,9.9,0.0992,-,2691.6,0.549,18382,make bank-place
first-placement,aeaef8f,obf,synth,-,-,-,-,-,-,-,28575,make top-synth TOP_BANK_VIEW=blackbox
adder-restructure,93b667f,obf_bank,synth,-,-,-,-,-,-,-,16952,make bank-synth
adder-restructure,93b667f,obf_bank,place,54.6,0.0,3.4,0.0991,-,2721.7,0.550,18121,make bank-place
adder-restructure,93b667f,obf,synth,-,-,-,-,-,-,-,28575,make top-synth TOP_BANK_VIEW=blackbox
ingress-write,9b36eaa,obf_bank,synth,-,-,-,-,-,-,-,16945,make bank-synth
ingress-write,9b36eaa,obf_bank,place,62.0,0.0,2.9,0.0997,-,2719.1,0.549,18022,make bank-place
ingress-write,9b36eaa,obf,synth,-,-,-,-,-,-,-,28575,make top-synth TOP_BANK_VIEW=blackbox
synthesis-derate,398f5aa,obf_bank,synth,-,-,-,-,-,-,-,16953,make bank-synth
synthesis-derate,398f5aa,obf_bank,place,40.0,0.0,2.7,0.0998,-,2715.4,0.548,18013,make bank-place
synthesis-derate,398f5aa,obf,synth,-,-,-,-,-,-,-,29102,make top-synth TOP_BANK_VIEW=blackbox
synthesis-derate,398f5aa,obf,place,69.0,0.0,-,-,-,-,-,-,make top-place
route-1,41ad9af,obf_bank,cts,79.7,0.0,10.0,-,-,-,-,-,make bank-cts
route-1,41ad9af,obf_bank,grt,61.0,0.0,11.3,0,-,-,-,-,make bank-route
route-1,41ad9af,obf_bank,route,77.5,0.0,9.8,0,0,-,-,-,make bank-route
route-1,41ad9af,obf_bank,eco,77.5,0.0,13.6,0,0,-,-,18683,make bank-eco
route-1,41ad9af,obf_bank,signoff,92.5,0.0,13.7,0,0,2805.9,0.566,18683,signoff run signoff/obf_bank.toml -j 8
route-2,0855d39,obf_bank,cts,35.9,0.0,10.0,-,-,-,-,-,make bank-cts
route-2,0855d39,obf_bank,grt,24.9,0.0,11.9,0,-,-,-,-,make bank-route
route-2,0855d39,obf_bank,route,37.9,0.0,10.0,0,0,-,-,-,make bank-route
route-2,0855d39,obf_bank,eco,37.9,0.0,13.6,0,0,-,-,18903,make bank-eco
route-2,0855d39,obf_bank,signoff,47.1,0.0,13.7,0,0,2799.1,0.565,18903,signoff run signoff/obf_bank.toml -j 8 --record
top-route-1,acf2a86,obf,cts,54.8,0.0,1.2,-,-,-,-,-,make top-cts
top-route-1,acf2a86,obf,grt,-2.0,-2.0,9.9,0,-,-,-,-,make top-route
top-route-1,acf2a86,obf,route,29.3,0.0,10.6,0,389,-,-,-,make top-route
top-route-2,112393a,obf,route,19.9,0.0,10.3,0,28,-,-,45806,make top-final
top-route-3,18b2506,obf,route,91.9,0.0,9.4,0,28,-,-,36766,make top-final
top-route-3,18b2506,obf,signoff,94.0,0.0,9.4,0,0,5452.0,0.423,36766,signoff run signoff/obf.toml -D bank_views=build/obf_bank/final -j 6
top-route-4,c903ff8,obf,cts,83.5,0.0,10.0,-,-,-,-,-,make top-cts
top-route-4,c903ff8,obf,grt,21.5,0.0,10.8,0,-,-,-,-,make top-route
top-route-4,c903ff8,obf,route,57.8,0.0,6.1,0,28,-,-,36394,make top-final
top-route-4,c903ff8,obf,signoff,51.3,0.0,3.9,0,0,5425.6,0.423,36394,signoff run signoff/obf.toml -D bank_views=build/obf_bank/final -j 6 --record
flat-timing,31c3eaf,obf with obf_bank,flat,38.7,0.0,5.8,-,-,-,-,-,make flat-timing
top-signoff,2f83604,obf,signoff,51.3,0.0,3.9,0,0,5425.6,0.423,36394,signoff run signoff/obf.toml -D bank_views=build/obf_bank/final -j 6
base-1,e8176cf,obf_bank,route,93.1,0.0,12.6,-,0,-,-,18943,make signoff (clean checkout)
base-1,e8176cf,obf_bank,signoff,96.8,0.0,11.0,-,0,2793.6,-,18943,make signoff (clean checkout)
base-1,e8176cf,obf,route,61.1,0.0,10.2,-,28,-,-,36935,make signoff (clean checkout)
base-1,e8176cf,obf,signoff,65.4,0.0,9.7,-,0,5555.7,-,36935,make signoff (clean checkout)
flat-1,e8176cf,obf with obf_bank,flat,72.8,0.0,9.4,-,-,-,-,-,make flat-timing (in run base-1)
release-3,518aacf,obf_bank,signoff,96.8,0.0,11.0,-,0,2793.6,-,18943,make -k -j 3 signoff (clean checkout)
release-3,518aacf,obf,signoff,65.4,0.0,9.7,-,0,5555.7,-,36935,make -k -j 3 signoff (clean checkout)
release-3,518aacf,obf_bank-eco,route,39.8,0.0,15.4,-,0,-,-,19172,make -k -j 3 signoff (clean checkout)
release-3,518aacf,obf_bank-eco,signoff,54.4,0.0,15.4,-,0,-,-,19172,make -k -j 3 signoff (clean checkout)
release-3,518aacf,obf-eco,signoff,65.4,0.0,9.7,-,0,5555.7,-,36935,make -k -j 3 signoff (clean checkout)
release-4,5811f7f,obf_bank,signoff,96.8,0.0,11.0,-,0,2793.6,-,18943,make -k -j 3 signoff (clean checkout)
release-4,5811f7f,obf,signoff,65.4,0.0,9.7,-,0,5555.7,-,36935,make -k -j 3 signoff (clean checkout)
release-4,5811f7f,obf_bank-eco,route,39.8,0.0,15.4,-,0,-,-,19172,make -k -j 3 signoff (clean checkout)
release-4,5811f7f,obf_bank-eco,signoff,54.4,0.0,15.4,-,0,-,-,19172,make -k -j 3 signoff (clean checkout)
release-4,5811f7f,obf-eco,signoff,65.4,0.0,9.7,-,0,5555.7,-,36935,make -k -j 3 signoff (clean checkout)
grade-measure,8f3a01a,obf_bank_1ghz,signoff-timing,-14.2,-54.3,11.0,-,-,-,-,18943,signoff run signoff/obf_bank_1ghz.toml --only slack (release-4 layout at 1.0 ns)
grade-measure,8f3a01a,obf_1ghz,signoff-timing,-45.6,-295.9,-,-,-,-,-,36935,signoff run signoff/obf_1ghz.toml --only slack (release-4 layout at 1.0 ns)
grade-1,3a57907,obf_bank_1ghz,route,50.4,0.0,12.9,-,0,-,-,19123,make grade-bank-layout
grade-1,3a57907,obf_1ghz,route,35.9,0.0,12.5,-,28,-,-,37955,make grade-top-gds
grade-2,ba590d2,obf_bank_1ghz,signoff,62.3,0.0,12.6,-,0,2812.0,-,19123,make signoff-grade
grade-2,8f3a01a,obf_1ghz,route,17.5,0.0,11.5,-,28,-,-,36781,make grade-top-gds
grade-3,a0e5442,obf_bank_1ghz,signoff,64.4,0.0,13.0,-,0,2794.7,-,18854,make grade-dropin SIGNOFF_RECORD=--record
grade-3,a0e5442,obf_1ghz,signoff,43.2,0.0,11.3,-,0,5499.6,-,37171,make grade-dropin SIGNOFF_RECORD=--record
release-5,6f99438,obf_bank,signoff,96.8,0.0,11.0,-,0,2793.6,-,18943,make -k -j 3 signoff (clean checkout)
release-5,6f99438,obf,signoff,65.4,0.0,9.7,-,0,5555.7,-,36935,make -k -j 3 signoff (clean checkout)
release-5,6f99438,obf_bank_1ghz,signoff,4.9,0.0,13.1,-,0,2832.8,-,19417,make -k -j 3 signoff (clean checkout)
release-5,6f99438,obf_1ghz,signoff,28.4,0.0,10.9,-,0,5546.8,-,37548,make -k -j 3 signoff (clean checkout)
release-5,6f99438,obf_bank-eco,signoff,54.4,0.0,15.4,-,0,-,-,19172,make -k -j 2 signoff-eco handoff (same checkout)
release-5,6f99438,obf-eco,signoff,65.4,0.0,9.7,-,0,5555.7,-,36935,make -k -j 2 signoff-eco handoff (same checkout)
freeze-1,d576fd3,obf_bank_1ghz,final,33.9,0.0,12.8,-,0,-,-,19197,make grade-bank-layout
freeze-3,6ede76f,obf_1ghz,final,11.5,0.0,12.2,-,0,-,-,35966,make grade-top-gds
grade-eco-1,6ede76f,obf_bank_1ghz-eco,final,-42.5,-526.5,12.8,-,0,-,-,19343,make grade-eco-bank-layout GRADE_ECO_REPAIR= GRADE_ECO_BANK_SDC=constraints/obf_bank_1ghz.sdc
grade-eco-2,trial,obf_bank_1ghz-eco,final,-40.2,-529.2,12.8,-,0,-,-,-,make grade-eco-bank-layout (setup repaired in the mode)
grade-eco-3,trial,obf_bank_1ghz-eco,final,-9.7,-21.2,12.8,-,0,-,-,-,make grade-eco-bank-layout (and high repair effort)
grade-eco-4,99e599b,obf_bank_1ghz-eco,final,21.5,0.0,12.8,-,0,-,-,19346,make grade-eco-bank-layout
release-7,e6337a1,obf_bank,signoff,96.8,0.0,11.0,-,0,2793.6,-,18943,make -k -j 4 release-signoff (clean checkout)
release-7,e6337a1,obf,signoff,65.4,0.0,9.7,-,0,5555.7,-,36935,make -k -j 4 release-signoff (clean checkout)
release-7,e6337a1,obf_bank-eco,signoff,54.4,0.0,15.4,-,0,2818.6,-,19172,make -k -j 4 release-signoff (clean checkout)
release-7,e6337a1,obf-eco,signoff,65.4,0.0,9.7,-,0,5555.7,-,36935,make -k -j 4 release-signoff (clean checkout)
release-7,e6337a1,obf_bank_1ghz,signoff,36.3,0.0,12.6,-,0,2820.4,-,19197,make -k -j 4 release-signoff (clean checkout)
release-7,e6337a1,obf_1ghz,signoff,17.7,0.0,11.2,-,0,5466.8,-,36511,make -k -j 4 release-signoff (clean checkout)
release-7,e6337a1,obf_bank_1ghz-eco,signoff,24.2,0.0,12.6,-,0,2837.8,-,19346,make -k -j 4 release-signoff (clean checkout)
release-7,e6337a1,obf_1ghz-eco,signoff,17.7,0.0,11.2,-,0,5466.8,-,36511,make -k -j 4 release-signoff (clean checkout)
revb-1,-,obf_bank-revb,route,23.2,0.0,12.7,-,0,-,-,19232,make revb-bank-layout (working tree before 1dea73a)
revb-1,-,obf-revb,route,90.5,0.0,12.8,-,28,-,-,39930,make revb-top-gds (working tree before 1dea73a)
revb-1,-,obf_bank-revb,signoff,28.0,0.0,12.3,-,0,-,-,-,signoff run signoff/obf_bank_revb.toml (working tree before 1dea73a)
revb-2,1dea73a,obf_bank-revb,signoff,24.0,0.0,12.6,-,0,2826.6,-,19127,make signoff-revb SIGNOFF_RECORD=--record
revb-2,1dea73a,obf-revb,signoff,113.5,0.0,10.8,-,0,5652.4,-,38361,make signoff-revb SIGNOFF_RECORD=--record
revb-3,5efd3a5,obf_bank-revb,signoff,21.5,0.0,13.0,-,0,2826.0,-,19144,make signoff-revb SIGNOFF_RECORD=--record
revb-3,5efd3a5,obf-revb,signoff,29.4,0.0,11.7,-,0,5674.9,-,39175,make signoff-revb SIGNOFF_RECORD=--record
revb-4,0624cb4,obf_bank-revb,signoff,9.2,0.0,12.2,-,0,2830.2,-,19126,make revb-signoff-top SIGNOFF_RECORD=--record
revb-4,0624cb4,obf-revb,signoff,129.6,0.0,8.0,-,0,5687.9,-,38998,make revb-signoff-top SIGNOFF_RECORD=--record
release-9,a688a71,obf_bank,signoff,96.8,0.0,11.0,-,0,2793.6,-,18943,make -k -j 4 release-signoff (clean checkout)
release-9,a688a71,obf,signoff,65.4,0.0,9.7,-,0,5555.7,-,36935,make -k -j 4 release-signoff (clean checkout)
release-9,a688a71,obf_bank-eco,signoff,54.4,0.0,15.4,-,0,2818.6,-,19172,make -k -j 4 release-signoff (clean checkout)
release-9,a688a71,obf-eco,signoff,65.4,0.0,9.7,-,0,5555.7,-,36935,make -k -j 4 release-signoff (clean checkout)
release-9,a688a71,obf_bank_1ghz,signoff,36.3,0.0,12.6,-,0,2820.4,-,19197,make -k -j 4 release-signoff (clean checkout)
release-9,a688a71,obf_1ghz,signoff,17.7,0.0,11.2,-,0,5466.8,-,36511,make -k -j 4 release-signoff (clean checkout)
release-9,a688a71,obf_bank_1ghz-eco,signoff,24.2,0.0,12.6,-,0,2837.8,-,19346,make -k -j 4 release-signoff (clean checkout)
release-9,a688a71,obf_1ghz-eco,signoff,17.7,0.0,11.2,-,0,5466.8,-,36511,make -k -j 4 release-signoff (clean checkout)
release-9,a688a71,obf_bank-revb,signoff,9.2,0.0,12.2,-,0,2830.2,-,19126,make -k -j 4 release-signoff (clean checkout)
release-9,a688a71,obf-revb,signoff,129.6,0.0,8.0,-,0,5687.9,-,38998,make -k -j 4 release-signoff (clean checkout)
revb1-1,23ce6c3,obf-revb1,signoff,129.6,0.0,8.0,-,0,5687.9,-,38998,make signoff-revb1 SIGNOFF_RECORD=--record (working tree)
release-10,23ce6c3,obf_bank,signoff,96.8,0.0,11.0,-,0,2793.6,-,18943,make -k -j 4 release-signoff (clean checkout)
release-10,23ce6c3,obf,signoff,65.4,0.0,9.7,-,0,5555.7,-,36935,make -k -j 4 release-signoff (clean checkout)
release-10,23ce6c3,obf_bank-eco,signoff,54.4,0.0,15.4,-,0,2818.6,-,19172,make -k -j 4 release-signoff (clean checkout)
release-10,23ce6c3,obf-eco,signoff,65.4,0.0,9.7,-,0,5555.7,-,36935,make -k -j 4 release-signoff (clean checkout)
release-10,23ce6c3,obf_bank_1ghz,signoff,36.3,0.0,12.6,-,0,2820.4,-,19197,make -k -j 4 release-signoff (clean checkout)
release-10,23ce6c3,obf_1ghz,signoff,17.7,0.0,11.2,-,0,5466.8,-,36511,make -k -j 4 release-signoff (clean checkout)
release-10,23ce6c3,obf_bank_1ghz-eco,signoff,24.2,0.0,12.6,-,0,2837.8,-,19346,make -k -j 4 release-signoff (clean checkout)
release-10,23ce6c3,obf_1ghz-eco,signoff,17.7,0.0,11.2,-,0,5466.8,-,36511,make -k -j 4 release-signoff (clean checkout)
release-10,23ce6c3,obf_bank-revb,signoff,9.2,0.0,12.2,-,0,2830.2,-,19126,make -k -j 4 release-signoff (clean checkout)
release-10,23ce6c3,obf-revb,signoff,129.6,0.0,8.0,-,0,5687.9,-,38998,make -k -j 4 release-signoff (clean checkout)
release-10,23ce6c3,obf-revb1,signoff,129.6,0.0,8.0,-,0,5687.9,-,38998,make -k -j 4 release-signoff (clean checkout)
lp-1,d8f5a8b,obf_bank_lp,3_2_place,48.2,0.0,9.3,-,-,2731.3,0.551,18371,make lp-bank-place
lp-1,d8f5a8b,obf_bank_lp,5_3_eco,14.5,0.0,13.6,-,0,-,-,19023,make lp-bank-layout
lp-1,d8f5a8b,obf_lp,5_3_eco,44.2,0.0,10.9,-,28,-,-,38294,make lp-top-gds
lp-1,d8f5a8b,obf_bank_lp,signoff,22.8,0.0,13.4,-,0,2801.9,-,19023,make lp-signoff-bank SIGNOFF_RECORD=--record (working tree)
lp-1,d8f5a8b,obf_lp,signoff,38.9,0.0,10.8,-,0,5628.6,-,38294,signoff run signoff/obf_lp.toml -D bank_views=build/lp/obf_bank/final --record (working tree)
release-12,216d3a0,obf_bank,signoff,96.8,0.0,11.0,-,0,2793.6,-,18943,make -k -j 4 release-signoff (clean checkout)
release-12,216d3a0,obf,signoff,65.4,0.0,9.7,-,0,5555.7,-,36935,make -k -j 4 release-signoff (clean checkout)
release-12,216d3a0,obf_bank-eco,signoff,54.4,0.0,15.4,-,0,2818.6,-,19172,make -k -j 4 release-signoff (clean checkout)
release-12,216d3a0,obf-eco,signoff,65.4,0.0,9.7,-,0,5555.7,-,36935,make -k -j 4 release-signoff (clean checkout)
release-12,216d3a0,obf_bank_1ghz,signoff,36.3,0.0,12.6,-,0,2820.4,-,19197,make -k -j 4 release-signoff (clean checkout)
release-12,216d3a0,obf_1ghz,signoff,17.7,0.0,11.2,-,0,5466.8,-,36511,make -k -j 4 release-signoff (clean checkout)
release-12,216d3a0,obf_bank_1ghz-eco,signoff,24.2,0.0,12.6,-,0,2837.8,-,19346,make -k -j 4 release-signoff (clean checkout)
release-12,216d3a0,obf_1ghz-eco,signoff,17.7,0.0,11.2,-,0,5466.8,-,36511,make -k -j 4 release-signoff (clean checkout)
release-12,216d3a0,obf_bank-revb,signoff,9.2,0.0,12.2,-,0,2830.2,-,19126,make -k -j 4 release-signoff (clean checkout)
release-12,216d3a0,obf-revb,signoff,129.6,0.0,8.0,-,0,5687.9,-,38998,make -k -j 4 release-signoff (clean checkout)
release-12,216d3a0,obf-revb1,signoff,129.6,0.0,8.0,-,0,5687.9,-,38998,make -k -j 4 release-signoff (clean checkout)
release-12,216d3a0,obf_bank_lp,signoff,22.8,0.0,13.4,-,0,2801.9,-,19023,make -k -j 4 release-signoff (clean checkout)
release-12,216d3a0,obf_lp,signoff,38.9,0.0,10.8,-,0,5628.6,-,38294,make -k -j 4 release-signoff (clean checkout)
awm-1,a9e020c,obf,5_3_eco,129.7,0.0,10.2,-,28,-,-,36681,make top-gds (working tree)
awm-1,a9e020c,obf_1ghz,5_3_eco,46.2,0.0,9.0,-,28,-,-,36815,make grade-top-gds (working tree, before the budget stage)
awm-1,a9e020c,obf-revb,5_3_eco,55.8,0.0,11.2,-,28,-,-,38579,make revb-top-gds (working tree)
awm-1,1abce1a,obf-revb1,6_1_eco,58.0,0.0,11.2,-,28,-,-,38579,make revb1-metal-eco-layout (working tree, run revb1-2)
awm-1,a9e020c,obf_lp,5_3_eco,98.2,0.0,11.7,-,28,-,-,38783,make lp-top-gds (working tree, before the budget stage)
awm-1,9bc2cb1,obf,signoff,134.3,0.0,7.9,-,-,5482.3,-,-,signoff run --only (figure checks) --record (working tree)
awm-1,9bc2cb1,obf-eco,signoff,134.3,0.0,7.9,-,-,5482.3,-,-,signoff run --only (figure checks) --record (working tree)
awm-1,9bc2cb1,obf_1ghz,signoff,50.3,0.0,7.2,-,-,5490.3,-,-,signoff run --only (figure checks) --record (working tree)
awm-1,9bc2cb1,obf_1ghz-eco,signoff,50.3,0.0,7.2,-,-,5490.3,-,-,signoff run --only (figure checks) --record (working tree)
awm-1,9bc2cb1,obf-revb,signoff,55.4,0.0,10.1,-,-,5667.0,-,-,signoff run --only (figure checks) --record (working tree)
awm-1,9bc2cb1,obf-revb1,signoff,55.3,0.0,10.2,-,-,5667.0,-,-,signoff run --only (figure checks) --record (working tree)
awm-1,9bc2cb1,obf_lp,signoff,106.2,0.0,10.5,-,-,5679.6,-,-,signoff run --only (figure checks) --record (working tree)
release-14,3d7e9ba,obf_bank,signoff,96.8,0.0,11.0,-,0,2793.6,-,18943,make -k -j 4 release-signoff (clean checkout)
release-14,3d7e9ba,obf,signoff,134.3,0.0,7.9,-,0,5482.3,-,36681,make -k -j 4 release-signoff (clean checkout)
release-14,3d7e9ba,obf_bank-eco,signoff,54.4,0.0,15.4,-,0,2818.6,-,19172,make -k -j 4 release-signoff (clean checkout)
release-14,3d7e9ba,obf-eco,signoff,134.3,0.0,7.9,-,0,5482.3,-,36681,make -k -j 4 release-signoff (clean checkout)
release-14,3d7e9ba,obf_bank_1ghz,signoff,36.3,0.0,12.6,-,0,2820.4,-,19197,make -k -j 4 release-signoff (clean checkout)
release-14,3d7e9ba,obf_1ghz,signoff,50.3,0.0,7.2,-,0,5490.3,-,36815,make -k -j 4 release-signoff (clean checkout)
release-14,3d7e9ba,obf_bank_1ghz-eco,signoff,24.2,0.0,12.6,-,0,2837.8,-,19346,make -k -j 4 release-signoff (clean checkout)
release-14,3d7e9ba,obf_1ghz-eco,signoff,50.3,0.0,7.2,-,0,5490.3,-,36815,make -k -j 4 release-signoff (clean checkout)
release-14,3d7e9ba,obf_bank-revb,signoff,9.2,0.0,12.2,-,0,2830.2,-,19126,make -k -j 4 release-signoff (clean checkout)
release-14,3d7e9ba,obf-revb,signoff,55.4,0.0,10.1,-,0,5667.0,-,38579,make -k -j 4 release-signoff (clean checkout)
release-14,3d7e9ba,obf-revb1,signoff,55.3,0.0,10.2,-,0,5667.0,-,38579,make -k -j 4 release-signoff (clean checkout)
release-14,3d7e9ba,obf_bank_lp,signoff,22.8,0.0,13.4,-,0,2801.9,-,19023,make -k -j 4 release-signoff (clean checkout)
release-14,3d7e9ba,obf_lp,signoff,106.2,0.0,10.5,-,0,5679.6,-,38783,make -k -j 4 release-signoff (clean checkout)
