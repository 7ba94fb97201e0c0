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
