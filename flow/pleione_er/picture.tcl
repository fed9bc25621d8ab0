# Pleione-ER placed top picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
read_lef $::env(VIEW_DIR)/core_router.lef
read_def $::env(PLACED_DEF)
save_image -width 2000 $::env(PICTURE)
