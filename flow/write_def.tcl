# A layout database as DEF, for the open tools, which do not read the layout tool's database
read_db $::env(DEF_DB)
write_def $::env(DEF_FILE)
