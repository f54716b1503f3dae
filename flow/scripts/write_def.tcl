# DEF of a saved stage, for sign-off and the pictures
read_db $::env(DEF_SOURCE)
write_def $::env(DEF_OUT)
