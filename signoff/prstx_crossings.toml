# crossings of the top, by clock domain and port

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, cleared at once into the reset control's two-flop synchronizer on clk_core and released on its second edge"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, cleared at once into the APB registers' two-flop synchronizer on pclk and released on its second edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["scan_shift"]
reason = "scan_mode holds both reset synchronizers released in shift mode, so neither reset pin reaches a register there"

[[crossing]]
scheme = "synchroniser"
from = ["*link_request"]
reason = "configuration and read request from the APB side, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["*link_acknowledge", "*link_fetch"]
reason = "acknowledge and fetch request from the core side, levels held until the APB side answers"

[[crossing]]
scheme = "qualified"
from = ["*held_*", "*link_operation*", "*link_value*", "*link_address*"]
reason = "configuration words and request fields, held stable from before link_request rises until the acknowledge is back; the core side copies them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["*link_read_data*", "*link_read_valid"]
reason = "read-back word, held stable from before link_acknowledge rises until the request falls; the APB side takes it only after its synchronized acknowledge"
