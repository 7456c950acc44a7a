# Release 2.1: the spliced DEF as the routing stage's database of its own flow variant
foreach lef $::env(LF_LEFS) {
  read_lef $lef
}
read_def $::env(LF_ROUTED_DEF)
write_db $::env(LF_ROUTED_DB)
