# Layout picture of a database

# Load the database named by PICTURE_ODB
read_db $::env(PICTURE_ODB)

# Draw it once the window exists
gui::show "source [file join [file dirname [info script]] layout_picture_draw.tcl]" false
