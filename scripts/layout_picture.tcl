# Layout picture for the README
read_db $::env(PICTURE_ODB)
save_image -web -width 900 $::env(PICTURE_PNG)
