# srams and clock gates are instantiated cells and stay even where their outputs go unread
setattr -set keep 1 t:fakeram_256x128 t:ICGx1_ASAP7_75t_R
