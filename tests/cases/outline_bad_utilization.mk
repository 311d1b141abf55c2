include flow/config.mk
export OUTLINE_CELL_AREA = 10500.0
