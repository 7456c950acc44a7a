# Written by eco/frozen_except.py from the ECO stage's list of cells; do not edit.
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO changes the deframer's frame acceptance on the routed design of release 1.1"
except = [
  # registers of the removed four-word margin (ck_need_near, ck_need_all_near)
  "u_deframer.ck_need_all_near[0]$_DFF_P_",
  "u_deframer.ck_need_all_near[1]$_DFF_P_",
  "u_deframer.ck_need_all_near[2]$_DFF_P_",
  "u_deframer.ck_need_all_near[3]$_DFF_P_",
  "u_deframer.ck_need_all_near[4]$_DFF_P_",
  "u_deframer.ck_need_all_near[5]$_DFF_P_",
  "u_deframer.ck_need_all_near[6]$_DFF_P_",
  "u_deframer.ck_need_all_near[7]$_DFF_P_",
  "u_deframer.ck_need_all_near[8]$_DFF_P_",
  "u_deframer.ck_need_near[0]$_DFF_P_",
  "u_deframer.ck_need_near[1]$_DFF_P_",
  "u_deframer.ck_need_near[2]$_DFF_P_",
  "u_deframer.ck_need_near[3]$_DFF_P_",
  "u_deframer.ck_need_near[4]$_DFF_P_",
  "u_deframer.ck_need_near[5]$_DFF_P_",
  "u_deframer.ck_need_near[6]$_DFF_P_",
  "u_deframer.ck_need_near[7]$_DFF_P_",
  "u_deframer.ck_need_near[8]$_DFF_P_",
  # tie cells without a load, left by the scan output step of release 1.1
  "_121331__1",
  "_121332__2",
  "_121333__3",
  "_121334__4",
  "_121335__5",
  "_121336__6",
  "_121337__7",
  "_121338__8",
  "_121339__9",
  "_121340__10",
  "_121341__11",
  "_121342__12",
  "_121343__13",
  "_121344__14",
  "_121345__15",
  # gates and ties of the old acceptance logic that the changed netlist no longer needs
  "_071345_",
  "_071348_",
  "_071351_",
  "_071352_",
  "_071353_",
  "_071354_",
  "_071355_",
  "_071356_",
  "_071357_",
  "_071363_",
  "_071364_",
  "_071365_",
  "_071366_",
  "_071367_",
  "_071368_",
  "_071369_",
  "_071373_",
  "_071374_",
  "_071375_",
  "_071376_",
  "_071377_",
  "_071378_",
  "_071380_",
  "_071381_",
  "_071382_",
  "_071384_",
  "_071385_",
  "_071386_",
  "_071387_",
  "_071388_",
  "_071389_",
  "_071390_",
  "_071391_",
  "_071393_",
  "_091359_",
  "_091986_",
  "_091997_",
  "_091998_",
  "_091999_",
  "_092000_",
  "_092001_",
  "_092002_",
  "_092003_",
  "_092006_",
  "_092007_",
  "_092053_",
  "_092054_",
  "_092055_",
  "_092058_",
  "_092059_",
  "_092061_",
  "_102143_",
  "_102144_",
  "_102146_",
  "_102147_",
  "_102149_",
  "_102150_",
  "_102153_",
  "_102154_",
  "_102155_",
  "_102157_",
  "_102158_",
  "_102159_",
  "_102160_",
  "_102161_",
  "_102162_",
  "_102163_",
  "_102164_",
  "_102165_",
  "_102169_",
  "_102170_",
  "_102171_",
  "_102172_",
  "_102179_",
  "_102907_",
  "hold6775",
  "hold8088",
  "hold8183",
  "hold8434",
  "rebuffer4079",
  "u_deframer.ck_need_near[6]$_DFF_P__19",
  "u_deframer.ck_need_near[7]$_DFF_P__20",
  "u_deframer.ck_need_near[8]$_DFF_P__21",
]
