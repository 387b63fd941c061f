name,figure,value
snowcap_ctr,cell_area_um2,1.21456e+06
snowcap_ctr,core_area_um2,3.09837e+06
snowcap_ctr,die_area_um2,3.19637e+06
snowcap_ctr,hold_slack_ns,0.080546
snowcap_ctr,period_ns,7.5
snowcap_ctr,power_mw,84.6589
snowcap_ctr,setup_slack_ns,0.435361
snowcap_ctr,synth_cells,48578
snowcap_ctr,wire_length_um,4.57533e+06
