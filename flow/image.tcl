source flow/kit.tcl
read_db $build/3_place.odb
write_def $build/3_place.def
exec klayout -zz -r flow/image.py -rd def_file=$build/3_place.def -rd png=$build/3_place.png > $build/logs/image_klayout.log 2>@1
puts "wrote $build/3_place.png"
