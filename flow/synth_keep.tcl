# The processes of these units become cells here, so that their flops can carry the keep attribute
# through opt_merge. The flops of a unit then take the name of the port that they drive.
procs *bank_sched* lock_table rsp_path

# bit 0 of rtw_m1 and pin_m1, which differ by two
setattr -set keep 1 *bank_sched*/w:rtw_m1 *bank_sched*/w:pin_m1 %u %ci1 {t:$dff} %i

# bits 1 and 0 of the lock completion status, and its copy in the response path
setattr -set keep 1 lock_table/w:lc_status_q %ci1 {t:$dff} %i
setattr -set keep 1 rsp_path/w:lock_status %ci1 {t:$dff} %i
select -list a:keep {t:$dff} %i
