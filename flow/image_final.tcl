source flow/kit.tcl
exec klayout -zz -r flow/image.py -rd def_file=$build/6_final.def -rd png=$build/6_final.png -rd routed=1 \
    > $build/logs/image_final_klayout.log 2>@1
puts "wrote $build/6_final.png"
