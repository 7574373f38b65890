# srams and clock gates are instantiated cells and stay even where their outputs go unread
setattr -set keep 1 t:fakeram_256x128 t:ICGx1_ASAP7_75t_R

# register arrays
# slang reads every unpacked array as a memory, and memory_share with opt_mem_widen would then
# fold the words of an array written at constant addresses into one wide word, so that
# path_metric[1][7] became path_metric[0][17]. Mapped here, every word keeps its own flops
# under its RTL name.
memory_collect
memory_map
