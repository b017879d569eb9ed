unit,sub-block,cells,flops,area_um2,internal_mw,switching_mw,clock_mw,total_mw
macros,all,0,0,1185224,2.12,0.04,0.00,2.16
u_corr,accumulator delay line and lane adders,8857,1680,173932,11.96,3.02,2.69,17.66
u_corr,energy and metrics,9030,471,110666,3.17,2.30,0.91,6.38
u_corr,operand and pipeline registers,4040,636,70080,3.18,1.17,1.11,5.46
u_corr,reference slots,1753,330,33293,1.33,0.14,0.54,2.01
u_corr,control,626,119,12124,0.53,0.04,0.28,0.85
u_corr,clock gates,4,0,121,0.00,0.00,0.06,0.06
u_corr,all,24310,3236,400216,20.16,6.66,5.60,32.42
u_beam,multipliers,19388,303,198395,0.77,0.78,0.18,1.73
u_beam,operand and pipeline registers,5353,713,87668,1.19,0.33,0.46,1.98
u_beam,control,2094,300,35689,0.94,0.05,0.48,1.47
u_beam,skid queue,1497,336,30771,0.34,0.01,0.15,0.50
u_beam,weights,1135,256,23458,0.25,0.01,0.12,0.39
u_beam,slots,1416,158,20504,0.65,0.00,0.30,0.95
u_beam,clock gates,2,0,51,0.00,0.00,0.02,0.02
u_beam,all,30885,2066,396537,4.13,1.17,1.72,7.03
u_solver,"L, unknowns and reciprocal store",6908,1312,132262,0.37,0.01,0.18,0.56
u_solver,multipliers,10492,162,108404,0.08,0.07,0.03,0.18
u_solver,operand and pipeline registers,4033,359,57033,0.26,0.02,0.16,0.44
u_solver,accumulators,2562,208,35396,0.07,0.02,0.03,0.12
u_solver,control,902,96,13354,0.37,0.00,0.21,0.58
u_solver,square root and divider,885,65,11420,0.02,0.00,0.01,0.04
u_solver,clock gates,2,0,51,0.00,0.00,0.02,0.02
u_solver,all,25783,2202,357920,1.17,0.12,0.63,1.92
u_cov,multipliers,9301,188,97575,0.46,0.51,0.06,1.02
u_cov,accumulators,4709,646,83275,0.38,0.15,0.08,0.61
u_cov,control,3407,473,56872,1.28,0.09,0.59,1.97
u_cov,operand and pipeline registers,1375,438,36747,0.28,0.07,0.05,0.39
u_cov,RAM write register,1277,64,15517,0.04,0.01,0.02,0.08
u_cov,clock gates,27,0,757,0.00,0.00,0.19,0.19
u_cov,all,20096,1809,290744,2.43,0.83,0.99,4.26
u_detect,all,4338,1393,117111,1.01,0.01,0.77,1.78
u_writer,all,1634,477,42751,0.38,0.00,0.27,0.64
u_regs,all,1896,385,41486,0.32,0.00,0.24,0.56
top,all,3805,2,34137,0.03,0.11,0.04,0.18
u_ring1,all,373,65,7497,0.32,0.17,0.16,0.64
u_ring0,all,368,65,7479,0.31,0.16,0.16,0.63
u_ref_ram,all,334,65,6502,0.25,0.04,0.13,0.42
u_ring2,all,305,65,6469,0.30,0.14,0.19,0.62
u_cov_ram,all,307,65,6403,0.26,0.00,0.21,0.47
u_factor_ram,all,286,65,5989,0.26,0.01,0.13,0.40
u_core_reset,all,8,2,187,0.01,0.00,0.01,0.02
u_reg_reset,all,5,2,176,0.00,0.00,0.00,0.01
block,all,114733,11964,2906825,33.46,9.45,11.23,54.15
