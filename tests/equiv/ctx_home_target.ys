splitnets bxtr_ctx_home_mutant/w:free_mark
rename -enumerate -pattern group_any_15_% bxtr_ctx_home_mutant/w:free_mark?248? %co1:+$reduce_or[A] bxtr_ctx_home_mutant/t:$reduce_or bxtr_ctx_home_mutant/r:A_WIDTH=16 %i %i
