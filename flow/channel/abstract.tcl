source flow/channel/libraries.tcl
read_db $channel_dir/final.odb

file mkdir $channel_dir/views
write_abstract_lef -bloat_occupied_layers $channel_dir/views/rra_channel.lef
