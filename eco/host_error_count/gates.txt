# Host error count in status bits [39:32], gate by gate on the spares of release 1.5
#
# The count is held inverted at each flop's QN (hec_count_nK). Bit K toggles
# when hec_carryK is high. Group 16 decides from the errored beat (_017987_,
# the fill's error_valid) and the pairs of set bits (hec_fullKL) whether the
# count goes up, and sends the carry into each bit pair out, low to count
# (hec_carry_n0/2/4/6). Groups 28, 04, 05 and 17 hold bits 0-1, 2-3, 4-5
# and 6-7, each toggle gate cleared by the intake's reset (_019147_, high in
# reset). Groups 15 and 03 select the read-back register's inputs: the old
# input or, while a status read loads the register, the count bit. net46244
# loads the read-back register, and _042199_ and net48348 (two copies)
# select the status register. The count
# flops stand on the scan chain between u_core.u_drain.follow_tag[5] and
# u_core.u_drain.follow_tag[2], in the order of groups 17, 05, 04 and 28.

# errored beat, repeated on its way to group 16
use spare_29_bufx40 bufx4 hec_error A=_017987_                                      # errored beat

# count decision and the carry into each bit pair
use spare_16_nand0 nand hec_open_low A=hec_full01 B=hec_full23                      # bits 0 to 3 not all set
use spare_16_nand1 nand hec_open_high A=hec_full45 B=hec_full67                     # bits 4 to 7 not all set
use spare_16_oai0 oai hec_hold A1=hec_open_low A2=hec_open_high B=hec_error         # no count this cycle
use spare_16_bufx40 bufx4 hec_carry_n0 A=hec_hold                                   # no carry into bit 0
use spare_16_inv0 inv hec_count_up A=hec_hold                                       # count this cycle
use spare_16_oai220 oai22 hec_carry_n2_near A1=hec_count_up A2=hec_count_up B1=hec_full01 B2=hec_full01   # no carry into bit 2
use spare_16_buf0 buf hec_carry_n2 A=hec_carry_n2_near                              # no carry into bit 2
use spare_16_nor0 nor hec_carry4 A=hec_hold B=hec_open_low                          # carry into bit 4
use spare_16_inv1 inv hec_carry_n4 A=hec_carry4                                     # no carry into bit 4
use spare_16_ao220 ao22 hec_carry6 A1=hec_carry4 A2=hec_full45 B1=0 B2=0            # carry into bit 6
use spare_16_invx20 invx2 hec_carry_n6 A=hec_carry6                                 # no carry into bit 6

# bits 0 and 1
use spare_28_xnor0 xnor hec_stay0 A=hec_count_n0 B=hec_carry_n0                # bit 0 keeps its value
use spare_28_nor0 nor hec_next0 A=_019147_ B=hec_stay0                           # bit 0 next, cleared in reset
use spare_28_aoi0 aoi hec_carry1 A1=hec_carry_n0 A2=hec_carry_n0 B=hec_count_n0   # carry into bit 1
use spare_28_xor0 xor hec_stay1 A=hec_count_n1 B=hec_carry1                    # bit 1 keeps its value
use spare_28_nor1 nor hec_next1 A=_019147_ B=hec_stay1                           # bit 1 next, cleared in reset
use spare_28_oai220 oai22 hec_full01_near A1=hec_count_n0 A2=hec_count_n1 B1=hec_count_n0 B2=hec_count_n1   # bits 0 and 1 both set
use spare_28_bufx40 bufx4 hec_full01 A=hec_full01_near                       # bits 0 and 1 both set
use spare_28_flop0 flop hec_count_n0 D=hec_next0 CLK=clknet_leaf_122_clk SE=net46659 SI=hec_chain3   # count bit 0
use spare_28_flop1 flop hec_count_n1 D=hec_next1 CLK=clknet_leaf_122_clk SE=net46659 SI=hec_count_n0   # count bit 1
use spare_28_inv1 inv hec_count0 A=hec_count_n0                                  # count bit 0 for the read-back
use spare_28_buf0 buf hec_chain1 A=hec_count_n1                                  # count bit 1 inverted, for the read-back and the chain

# bits 2 and 3
use spare_04_xnor0 xnor hec_stay2 A=hec_count_n2 B=hec_carry_n2                # bit 2 keeps its value
use spare_04_nor0 nor hec_next2 A=_019147_ B=hec_stay2                           # bit 2 next, cleared in reset
use spare_04_aoi0 aoi hec_carry3 A1=hec_carry_n2 A2=hec_carry_n2 B=hec_count_n2   # carry into bit 3
use spare_04_xor0 xor hec_stay3 A=hec_count_n3 B=hec_carry3                    # bit 3 keeps its value
use spare_04_nor1 nor hec_next3 A=_019147_ B=hec_stay3                           # bit 3 next, cleared in reset
use spare_04_oai220 oai22 hec_full23_near A1=hec_count_n2 A2=hec_count_n3 B1=hec_count_n2 B2=hec_count_n3   # bits 2 and 3 both set
use spare_04_bufx40 bufx4 hec_full23 A=hec_full23_near                       # bits 2 and 3 both set
use spare_04_flop0 flop hec_count_n2 D=hec_next2 CLK=clknet_leaf_106_clk SE=net46733 SI=hec_chain5   # count bit 2
use spare_04_flop1 flop hec_count_n3 D=hec_next3 CLK=clknet_leaf_106_clk SE=net46733 SI=hec_count_n2   # count bit 3
use spare_04_inv1 inv hec_count2 A=hec_count_n2                                  # count bit 2 for the read-back
use spare_04_buf0 buf hec_chain3 A=hec_count_n3                                  # count bit 3 inverted, for the read-back and the chain

# bits 4 and 5
use spare_05_xnor0 xnor hec_stay4 A=hec_count_n4 B=hec_carry_n4                # bit 4 keeps its value
use spare_05_nor0 nor hec_next4 A=_019147_ B=hec_stay4                           # bit 4 next, cleared in reset
use spare_05_aoi0 aoi hec_carry5 A1=hec_carry_n4 A2=hec_carry_n4 B=hec_count_n4   # carry into bit 5
use spare_05_xor0 xor hec_stay5 A=hec_count_n5 B=hec_carry5                    # bit 5 keeps its value
use spare_05_nor1 nor hec_next5 A=_019147_ B=hec_stay5                           # bit 5 next, cleared in reset
use spare_05_oai220 oai22 hec_full45_near A1=hec_count_n4 A2=hec_count_n5 B1=hec_count_n4 B2=hec_count_n5   # bits 4 and 5 both set
use spare_05_bufx40 bufx4 hec_full45 A=hec_full45_near                       # bits 4 and 5 both set
use spare_05_flop0 flop hec_count_n4 D=hec_next4 CLK=clknet_leaf_185_clk SE=net46924 SI=hec_chain7   # count bit 4
use spare_05_flop1 flop hec_count_n5 D=hec_next5 CLK=clknet_leaf_185_clk SE=net46924 SI=hec_count_n4   # count bit 5
use spare_05_inv1 inv hec_count4 A=hec_count_n4                                  # count bit 4 for the read-back
use spare_05_buf0 buf hec_chain5 A=hec_count_n5                                  # count bit 5 inverted, for the read-back and the chain

# bits 6 and 7
use spare_17_xnor0 xnor hec_stay6 A=hec_count_n6 B=hec_carry_n6                # bit 6 keeps its value
use spare_17_nor0 nor hec_next6 A=_019147_ B=hec_stay6                           # bit 6 next, cleared in reset
use spare_17_aoi0 aoi hec_carry7 A1=hec_carry_n6 A2=hec_carry_n6 B=hec_count_n6   # carry into bit 7
use spare_17_xor0 xor hec_stay7 A=hec_count_n7 B=hec_carry7                    # bit 7 keeps its value
use spare_17_nor1 nor hec_next7 A=_019147_ B=hec_stay7                           # bit 7 next, cleared in reset
use spare_17_oai220 oai22 hec_full67_near A1=hec_count_n6 A2=hec_count_n7 B1=hec_count_n6 B2=hec_count_n7   # bits 6 and 7 both set
use spare_17_bufx40 bufx4 hec_full67 A=hec_full67_near                       # bits 6 and 7 both set
use spare_17_flop0 flop hec_count_n6 D=hec_next6 CLK=clknet_leaf_127_clk SE=net48955 SI=_001290_   # count bit 6
use spare_17_flop1 flop hec_count_n7 D=hec_next7 CLK=clknet_leaf_127_clk SE=net48955 SI=hec_count_n6   # count bit 7
use spare_17_inv1 inv hec_count6 A=hec_count_n6                                  # count bit 6 for the read-back
use spare_17_buf0 buf hec_chain7 A=hec_count_n7                                  # count bit 7 inverted, for the read-back and the chain

# read-back bits 32, 37, 36 and 39
use spare_15_nand0 nand hec_load_n_a A=net46244 B=_042199_                        # no status read loading
use spare_15_nand1 nand hec_load_a A=hec_load_n_a B=hec_load_n_a        # status read loading
use spare_15_ao220 ao22 hec_readback32 A1=_047045_ A2=_047045_ B1=hec_load_a B2=hec_count0   # bit 32
use spare_15_inv1 inv hec_old_n37 A=_042301_                                       # old bit 37, inverted
use spare_15_oai0 oai hec_readback37 A1=hec_load_n_a A2=hec_chain5 B=hec_old_n37   # bit 37
use spare_15_aoi0 aoi hec_readback_n36 A1=hec_load_a A2=hec_count4 B=_047046_       # bit 36, inverted
use spare_15_inv0 inv hec_readback36 A=hec_readback_n36                           # bit 36
use spare_15_invx20 invx2 hec_old_n39 A=_047048_                                   # old bit 39, inverted
use spare_15_oai220 oai22 hec_readback39 A1=hec_load_n_a A2=hec_chain7 B1=hec_old_n39 B2=hec_old_n39   # bit 39

# read-back bits 34, 33, 38 and 35
use spare_03_nand0 nand hec_load_n_b A=net46244 B=net48348                        # no status read loading
use spare_03_nand1 nand hec_load_b A=hec_load_n_b B=hec_load_n_b        # status read loading
use spare_03_ao220 ao22 hec_readback34 A1=_042299_ A2=_042299_ B1=hec_load_b B2=hec_count2   # bit 34
use spare_03_inv1 inv hec_old_n33 A=_042298_                                       # old bit 33, inverted
use spare_03_oai0 oai hec_readback33 A1=hec_load_n_b A2=hec_chain1 B=hec_old_n33   # bit 33
use spare_03_aoi0 aoi hec_readback_n38 A1=hec_load_b A2=hec_count6 B=_047047_       # bit 38, inverted
use spare_03_inv0 inv hec_readback38 A=hec_readback_n38                           # bit 38
use spare_03_invx20 invx2 hec_old_n35 A=_042300_                                   # old bit 35, inverted
use spare_03_oai220 oai22 hec_readback35 A1=hec_load_n_b A2=hec_chain3 B1=hec_old_n35 B2=hec_old_n35   # bit 35

# read-back register inputs and the scan chain
move u_intake.readback[32]$_DFFE_PP_/D hec_readback32                             # bit 32 with the count
move u_intake.readback[33]$_DFFE_PP_/D hec_readback33                             # bit 33 with the count
move u_intake.readback[34]$_DFFE_PP_/D hec_readback34                             # bit 34 with the count
move u_intake.readback[35]$_DFFE_PP_/D hec_readback35                             # bit 35 with the count
move u_intake.readback[36]$_DFFE_PP_/D hec_readback36                             # bit 36 with the count
move u_intake.readback[37]$_DFFE_PP_/D hec_readback37                             # bit 37 with the count
move u_intake.readback[38]$_DFFE_PP_/D hec_readback38                             # bit 38 with the count
move u_intake.readback[39]$_DFFE_PP_/D hec_readback39                             # bit 39 with the count
move u_core.u_drain.follow_tag[2]$_DFF_P_/SI hec_chain1                         # chain goes on after the count bits
